Half utilization
================

The layout of 06d137e never converged in detailed routing, and its placed
slack at SS, -46.0 ps, was outside the 37 ps bar. This run record covers the
learner change that brought placement back, floorplan trials at lower
utilization, and the layout of one of them, which did not converge either.

Learner bank selects
--------------------

The worst placed paths ran from the snoop page registers at the north centre
to the ring-table banks at both ends of the strip, through the ring-page hash,
the bank arbitration, the row select and about 200 um of wire::

    u_control.u_learner.pin_page0[0]  ->  u_control.u_learner.bank[7].u_ram.u_ram   -45.96

Registering the hash at the pins (2312a05) took the hash's two XOR levels off
the path. At 50% the strip is 29 um longer, and the path came back through
the arbitration (12 gates) and 300 ps of wire::

    u_control.u_learner.hash0[1]  ->  u_control.u_learner.bank[1].u_ram.u_ram   -40.71

In 465449c each ring-table cluster has its own snoop registers and
arbitration. A copy holds a snoop only when its bank lies in that cluster, so
the two copies differ and synthesis keeps both, and the long wire from the pins
runs ahead of the register, where there is no logic. The bench passes
unchanged (345.95 GB/s, latency 6).

==========================  ===========  ===========
RTL (outline)               placed WNS   placed TNS
==========================  ===========  ===========
06d137e (56%)               -46.0 ps     -166.1 ps
2312a05 (56%)               -33.5 ps     -89.9 ps
2312a05 (50%)               -40.7 ps     -166.5 ps
465449c (50%)               +6.9 ps      0
==========================  ===========  ===========

Outline
-------

At 56% the standard cells fill 76% of the rows that remain beside the SRAMs
and their pin channels. Each placed design was routed globally at once (one
global route with congestion allowed, no repair), with the router's own
estimate of how much of the die asks for more than detailed routing can fill:

==================  ==========  ==============  ================  =============
trial               overflow    die over fill   tracks over 115%  placed WNS
==================  ==========  ==============  ================  =============
56%, RTL 2312a05    4,340       42.1%           51,493            -33.5 ps
50%, RTL 06d137e    0           33.2%           7,614             -82.6 ps
45%, RTL 06d137e    113         31.1%           17,260            -27.2 ps
==================  ==========  ==============  ================  =============

45% is no better than 50% (the wires grow with the strip). The layout below
was taken at 50% (c8807e6), core 495.504 x 123.660 um with 458 rows; the
commit message of c8807e6 gives the core width as 494.532 um, which is wrong.

The outline went back to 56% afterwards (c2d0f8e). The starting utilization
is the specification's, and the design review's outline finding holds the
floorplan to the synthesized area at 56%; and the 50% layout, whose global
route was nearly clean, still did not converge in detailed routing (below), so
the lower figure is not the cure.

A grid with M8 straps was tried for the static drop. A strap along the rails
covers the other supply's stacks on every rail beneath it, and so cuts those
rails off (check_power_grid failed on 60 rail pieces of each supply, also with
0.32 um straps centred on their own rails, because the stacks' M8 pads do not
lie on the rails). The grid stays as it was.

Layout of c8807e6
-----------------

=================  ========  =============  =======  ==========  ============
stage              WNS ps    TNS ps         hold ps  overflow    DRC markers
=================  ========  =============  =======  ==========  ============
placement          +6.9      0              +1.5
clock tree         +1.5      0              +0.7
global route       -881.7    -1,876,969     -97.2    120
detailed route     -928.4    -1,857,520     -75.7                761,330
=================  ========  =============  =======  ==========  ============

The first global route behind the tree overflows by 120 tracks (14,654 at
06d137e), and no eighth-cut has an overflowed gcell near it; the cuts carry
1,615 to 4,176 nets. Behind the tree the port registers spread from -14.8 to
+28.1 ps around the mean at SS (limit 37 ps), the SLVT share of the placed
cells is 2.2%, and the placed cells fill 57.6% of the core.

Global routes and the tree
--------------------------

The slack that placement and the clock stage report does not survive global
routing. On the first global route behind the tree, before any repair, setup
at SS is -490 ps and hold at FF -202 ps, where the clock stage's estimates gave
+1.5 and +0.7 ps. Two causes show in the paths:

* The clock wires. Behind the tree the placement estimate prices the clock
  nets at almost no wire (the root buffer drives 7.9 fF across the strip);
  on global routes the same nets carry 40 to 70 fF. A payload entry's gated
  branch then arrives up to 170 ps after a neighbouring entry's at FF, and the
  scan shift paths between entries miss hold (``payload[45]/SI``, -117 ps).
  The stage's repair inserted 25,387 hold buffers.
* Long data wires driven by small inverters. The worst setup path runs from a
  root port's launch register to stop 3's output register, and four INVx2
  cells each drive about 40 fF on global routes (250 ps apiece).

A tree built with a 30 ps bound on skew (the tree builder's own option) gave
-139 ps of hold but -739 ps of setup on the same global routes, and was not
taken.

Where the router fails
----------------------

At 50% the router stopped after its first pass with 761,330 markers (946,395
on 06d137e), among them 173,801 shorts on M6 and 108,995 on M7. Its densest
places lie in the band and the north centre (x 140 to 180 um, y 74 to 106 um:
6,886 cells, nearly all of the stop selects' AND-OR gates, and up to 448 nets
through a 3 x 6 um box). The M7 shorts crowd beside the M9 straps' via stacks:
within 0.125 to 0.375 um of a strap there are 3.5 times as many as elsewhere.
These were tried on the same databases and changed nothing or made it worse:

===========================================  ===============================
trial                                        result
===========================================  ===============================
router told to spread wires off the tracks   761,330 markers (no change)
router at high effort                        761,330 markers (no change)
global-route layer adjustment of 0.35        789,886 markers, -662 ps at
                                             global route
one-cut-wide stacks                          placed -72.9 ps; global route
                                             still 43% over the fill
===========================================  ===============================

Layout of acc6b14
-----------------

Back at 56% (core 467.964 x 116.910 um), legalizing took a learner bank
select from the +27.3 ps that repair had reached to -135.7 ps, behind an
INVx1 that then drove 26 fF. The placement stage now repairs once more on the
legal placement (acc6b14):

=================  ========  =============  =======  ==========  ============
stage              WNS ps    TNS ps         hold ps  overflow    DRC markers
=================  ========  =============  =======  ==========  ============
placement          +39.0     0              +1.0
clock tree         +16.7     0              +1.1
global route       -954.8    -3,160,148     -76.2    22,280
detailed route     -937.0    -2,848,294     -52.8                1,446,991
=================  ========  =============  =======  ==========  ============

Global-route repair inserted 26,472 hold buffers, and the router stopped after
its first pass. Behind the tree the port registers spread from -15.0 to
+21.0 ps at SS (limit 37 ps, placement parasitics), the SLVT share is 2.2%,
and the placed cells fill 63.9% of the core.

The same RTL and flow with estimates taken from the extraction rules (a router
setting) placed at +11.8 ps and ended detailed routing at -777.6 ps and
-109.3 ps of hold with 1,523,421 markers; it was not taken.

Equivalence of the routed netlist
---------------------------------

The checker gives no answer on the routed netlist of acc6b14 ("no relation
between the registers was found", 5,423 registers without partner), also with
the resets named, and the same on the clock stage's netlist, while it proves
the placed one. The clock stage run again on the placed database without
copies of the clock gates (183 gates in the netlist instead of 266) gives a
netlist that it proves equal in 27 s. The copies stay for now, because they
were put in against hold on global routes.

Sign-off
--------

``signoff run`` on the layout of acc6b14, every group but the DRC and LVS
decks, the mutants and the timing audit (``-j 6``, 41 minutes), ended with
these lines::

    PASS  crossings    7 of 7 items passed, 321 s
    PASS  equiv        6 of 6 items passed, 353 s
    PASS  gatesim      24 of 24 items passed, 1067 s
    PASS  power        4 of 4 items passed, 1106 s
    OPEN  electrical   1 of 13 items passed, 1203 s
    OPEN  slack        25 of 36 items passed, 1216 s
            fail setup/func/SS: -0.77845 ns (at least 0), g_port[3].u_table.learn_word_bank[0]$_DFF_P_/QN to u_control.u_learner.u_update.word_high[1]$_DFF_P_/D; 15037 of 64231 endpoints miss
    OPEN  ir           0 of 2 items passed, 1299 s
            fail drop/VDD: 22.145 % (at most 2.5), 155 mV at g_port[3].u_table.g_bank[2].u_bank.u_ram
            fail drop/VSS: 33.978 % (at most 2.5), 238 mV at g_port[3].u_table.g_bank[3].u_bank.u_ram
    OPEN  routing      4 of 48 items passed, 2440 s
    SIGNOFF PARTIAL urchin_dca (not signed off): 17 passed; open: routing, ir, slack, electrical

The timing audit on the routed layout of c8807e6 (108 minutes) ended with
these; each FAIL is the stale pending row alone, which was then removed::

    FAIL  exceptions   3 of 4 items passed, 6498 s
    FAIL  constrained  19 of 20 items passed, 6500 s
    OPEN  clocks       11 of 16 items passed, 6500 s
            fail port_skew/func/SS/clk: 0.11135 ns (at most 0.037), g_port[1].u_front.g_entry[5].payload[52]$_DFF_P_/CLK at 0.5498, mean 0.4385
            fail slew/func/TT: 65.881 ps (at most 60), g_port[1].u_front.g_entry[0].payload[449]$_DFF_P_/CLK
    FAIL  sdc          23 of 24 items passed, 6506 s

What was not run
----------------

The DRC and LVS decks and the mutants were not run on these layouts. The
timing audit (sdc, constrained, exceptions, clocks) was run on the layout of
c8807e6 only; the other sign-off groups on that of acc6b14. The README gives
their results.
