Hand-off views of f376e4f
=========================

We built the hand-off views again for the frozen layout (the build of
f376e4f) and its ECO, with ``make handoff THREADS=2`` at b736a7a, whose flow,
RTL and constraints are those of f376e4f. The two calls took 584 s and 538 s.
The abstract check found 5,452 pins and no miss in either.

The timing below is the router's on the SPEF that the hand-off extracts, not
sign-off's, and the drop comes from the default switching activity (integration
notes).

==================  ======================  ======================
figure              frozen (f376e4f)        ECO of f376e4f
==================  ======================  ======================
func SS setup       -230.3 ps (7,145)       -274.2 ps (8,902)
func TT setup       -70.7 ps (133)          -45.3 ps (184)
func FF setup       +25.3 ps                +35.1 ps
func FF hold        -12.6 ps (39)           -8.4 ps (14)
func SS hold        -9.1 ps (5)             +0.7 ps
shift SS setup      -58.0 ps (6)            -85.6 ps (15)
drop at TT, VDD     7.34% (51.4 mV)         7.61% (53.3 mV)
drop at TT, VSS     7.04% (49.3 mV)         7.26% (50.8 mV)
==================  ======================  ======================

Failing endpoints in parentheses. Sign-off's slack on the same databases is
-323.8 and -284.3 ps at SS, and its drop 3.89% and 3.43% on the frozen layout
(README). The views' clock-to-output at SS, early and late:

::

    clock to       SS
    rp0_ready        564.3 /   587.8
    ms0_valid        583.2 /   606.4
    rr_out_valid     949.0 /   969.7
    scan_out[16]     795.6 /   809.9

Each timing view was written in a run of its own corner, and from an SDC
without the input driver, so the fast view holds the fast clock-to-output.
