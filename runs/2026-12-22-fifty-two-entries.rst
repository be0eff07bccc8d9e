Fifty-two tracker entries
=========================

The sizing parameter set by the specification's rule, the SRAM clocks as sinks
of the register tree, and the routes of the resulting layouts.

Sizing
------

The specification asks for the ``TRACKER_ENTRIES`` value within 16 to 128
that comes nearest 87,000 synthesized cells:

=========  ==================  ========================================
entries    synthesized cells   source
=========  ==================  ========================================
48         84,792              run commit-lag
52         87,539              synthesis of cf9bc71
64         93,041              synthesis of 1eafda4 (run clock-repair)
=========  ==================  ========================================

At 52 entries the bench passes (16 of 16 sign-off bench items, the twelve
runs among them; 345.95 GB/s, latency 6 cycles),
now that the reference model follows the push bit and slice that the pins
show. The outline shrinks with the netlist to a core of 467.316 x 116.910 um
(433 rows) at 56.0%. The fix of a later commit (06d137e, ready and stop valid
held low through the logic reset) gives 87,236 cells.

SRAM clocks
-----------

Sign-off on the layout of 56e9cd1 found nine SRAMs clocked by ``rr_clk``
(runs, cells out of the SRAM rows). Joined instead to a leaf of their own
clock, one level above the register leaves, the west ring-table banks took
their clock from a net whose driver was up to 190 um away, since no rows are
left beside the SRAMs for their buffers::

    u_control.u_learner.bank[2].u_ram.u_ram   clock network delay   585.82
    u_control.u_learner.hit_valid[1]          clock network delay   335.20
    ...   -142.18   slack (VIOLATED)

As plain sinks of the register tree the SRAMs need no buffer of their own:

=================================  ========  ==========  =======
SRAM clocks (RTL cf9bc71)          WNS ps    TNS ps      hold ps
=================================  ========  ==========  =======
joined one level above a leaf      -142.2    -28,114.7   +1.7
sinks of the tree (taken)          -10.5     -207.8      -2.0
=================================  ========  ==========  =======

On that tree the port registers arrive from -14.6 to +26.0 ps around the mean
at SS (placement parasitics), within the specification's 37 ps.

Routes
------

===========================  ========  =============  =======  ==========  ============
stage (RTL cf9bc71,          WNS ps    TNS ps         hold ps  overflow    DRC markers
flow 752e7e8)
===========================  ========  =============  =======  ==========  ============
placement                    -6.2      -6.2           +0.8
clock tree                   -10.5     -207.8         -2.0
global route                 -754.8    -2,807,956     -160.7   26,714
detailed route               -765.1    -2,699,481     -67.5                1,241,183
===========================  ========  =============  =======  ==========  ============

The overflow is that of the first global route behind the tree; the stage's
repair then inserted 15,531 hold buffers. The detailed router stopped after
its first pass again, with 136,455 nets that meet in far more places than it
can part.

The same flow with one M9 strap of each supply every 12 um instead of 6 ends
the clock stage at -2.1 ps, and its first global route overflows by 12,442
tracks instead of 26,714; but 48.3% of the die still asks for more than
detailed routing can fill (47.5% at 6 um), so the pitch does not decide the
route, and it stays at 6 um until the static drop is measured.

Placement of the current RTL
----------------------------

The fix of 06d137e changes two registers, yet the placement moves: the placed
slack at SS falls from -6.2 ps to -46.0 ps, 9 ps outside the specification's
37 ps. The worst paths run from the learner's snoop page registers, which sit
at the snoop pins in the centre of the north edge, to the ring-table banks at
both ends of the strip::

    u_control.u_learner.pin_page0[0]  ->  u_control.u_learner.bank[7].u_ram.u_ram   -45.96

After the clock tree the worst slack is -22.3 ps. Letting placement copy
registers without reset near far loads left this placement unchanged.

This layout, the one that sign-off read, went on as follows (RTL and flow at
06d137e, core 466.992 x 116.910 um):

=================  ========  =============  =======  ==========  ============
stage              WNS ps    TNS ps         hold ps  overflow    DRC markers
=================  ========  =============  =======  ==========  ============
placement          -46.0     -166.1         +1.1
clock tree         -22.3     -340.9         -0.7
global route       -653.3    -1,615,917     -468.0   14,654
detailed route     -625.3    -1,689,270     -178.9               946,395
=================  ========  =============  =======  ==========  ============

Global-route repair inserted 25,009 hold buffers, and the detailed router
stopped after its first pass (140,259 nets that it can't part). On this tree
the port registers spread from -19.6 to +41.9 ps around the mean at SS, over
the 37 ps limit (placement parasitics). The SLVT share of the placed cells is
1.8% and the placed cells fill 63.96% of the core.

Sign-off
--------

``signoff run`` on this layout, every group but the DRC and LVS decks and the
mutants (``-j 8``, 74 minutes), ended with these lines::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 47 s
    PASS  placement    4 of 4 items passed, 48 s
    PASS  design       14 of 14 items passed, 60 s
    PASS  grid         7 of 7 items passed, 63 s
    PASS  structure    7 of 7 items passed, 65 s
    PASS  macros       7 of 7 items passed, 184 s
    OPEN  crossings    6 of 7 items passed, 197 s
    FAIL  equiv        6 of 8 items passed, 216 s
    PASS  bench        16 of 16 items passed, 251 s
    PASS  coverage     4 of 4 items passed, 263 s
    FAIL  rtl          6 of 8 items passed, 568 s
    FAIL  power        4 of 5 items passed, 772 s
    FAIL  gatesim      24 of 25 items passed, 840 s
    OPEN  electrical   1 of 13 items passed, 857 s
    PASS  parasitics   3 of 3 items passed, 861 s
    OPEN  slack        25 of 36 items passed, 864 s
    PASS  corners      11 of 11 items passed, 864 s
    OPEN  ir           0 of 2 items passed, 917 s
    OPEN  routing      4 of 49 items passed, 1602 s
    ERROR sdc          0 of 1 items passed, 4449 s
    ERROR exceptions   0 of 1 items passed, 4449 s
    OPEN  clocks       0 of 1 items passed, 4449 s
    ERROR constrained  0 of 1 items passed, 4449 s
    PASS  goals        2 of 2 items passed, 0 s

    figures: synth_cells=87212 die_area_um2=57137 core_area_um2=34422 cell_area_um2=20192
             wire_length_um=2.634e+06 power_mw=220.77 setup_slack_ns=-0.45063 hold_slack_ns=-0.23056

equiv, rtl, gatesim and power failed only because signoff/pending still listed
rows from the older layout that nothing failed under; their other items
passed. The scan shift passes through all 17 chains of the final netlist, and
the four-state run passes on it (``make scan-sim four-state-sim`` with the
final database).
