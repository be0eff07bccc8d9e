Cost of the late kit update
===========================

The kit patch script was run on the final layout of commit 06d137e (run
fifty-two-entries) for timing only: the same routed DEF was extracted with the
installed and with the patched extraction rules (capacitance 12% higher on M1
to M3 and 6% on M4 and M5), and timed with the installed Liberty at SS for
setup and FF for hold, with the functional constraints (``make eco-measure``,
12.6 minutes on 2 threads).

==============  ============  =============  ===========  ===========
rules           setup WNS SS  setup TNS SS   hold WNS FF  hold TNS FF
==============  ============  =============  ===========  ===========
installed       -411.76 ps    -702,470.8 ps  -168.77 ps   -50,724.1 ps
patched         -423.64 ps    -791,541.9 ps  -169.44 ps   -49,932.4 ps
change          -11.88 ps     -89,071.1 ps   -0.68 ps     +791.7 ps
==============  ============  =============  ===========  ===========

Net capacitance rises from 542,245 fF to 566,353 fF (4.45%). The layout holds
22,919 instances of the 105 masters that the update bans (xp33 cells in all
three thresholds and the FA, HA and MAJ cells), which the ECO will have to
replace; most are xp33 gates of the AOI and OAI families.

This layout's routing has not converged (946,395 router markers), so its
wires are longer than a clean route's and the figures only bound the cost.
The ECO itself has not been started.

On the layout of 16a60f3
------------------------

The same measurement on the final layout of 16a60f3 (run centre-column), whose
router stopped at 93,794 markers, took 17 minutes on 4 threads
(``make eco-measure ROUTED_DEF=build/urchin_dca/final.def``):

==============  ============  =============  ===========  ===========
rules           setup WNS SS  setup TNS SS   hold WNS FF  hold TNS FF
==============  ============  =============  ===========  ===========
installed       -372.80 ps    -596,120.6 ps  -3.67 ps     -7.69 ps
patched         -380.00 ps    -721,695.2 ps  -2.89 ps     -5.41 ps
change          -7.20 ps      -125,574.6 ps  +0.78 ps     +2.28 ps
==============  ============  =============  ===========  ===========

Net capacitance rises by 5.62% (548,827 to 579,689 fF), and the layout holds
20,122 banned instances. The route still has markers, so these figures too
only bound the cost.
