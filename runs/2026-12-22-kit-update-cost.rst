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
