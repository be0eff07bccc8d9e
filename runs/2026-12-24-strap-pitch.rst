Strap pitch
===========

On 16ff8ce the detailed router rested after twelve rounds at 119,109 markers,
most of them on M2 and M4 in two strips at the centre column's edges
(x 140 to 180 and 280 to 320 um), and the global route, at the stock capacity,
had been short on only 425 gcell edges. Counted on the supply grid alone
(``make cut-tracks``), the stacks from each M9 strap to every rail of its
supply put a pad on M4 and M6 at every rail under every strap, and take 34% of
the M4 and 56% of the M6 tracks at a cut in the rows. The global router's
resource table removes 0.4% on M4 and nothing on M6:

::

    M4         Horizontal    1405786       1400572          0.37%
    M6         Horizontal    1414931       1414931          0.00%

Change
------

The M9 straps went from 2 um on a 6 um pitch to 4 um on a 12 um pitch (one
strap of each supply every 12 um), which keeps the M9 metal and a stack on
every rail, and halves the stacks (V5 to V6 vias in the power stage's DEF:
28,817 before, 14,698 after). A wire running straight across the strip still
meets a pad on the same tracks at each strap of a supply; what it gains is
twice the room to change track between straps. M9 straps wider than 1 um need
1 um of spacing, so 4 um leaves 2 um between the supplies.

Two other ways were tried on the power stage alone and dropped:

* Straps between the stacked ones, joined to the rails only through M8, in a
  grid of their own or in the M8 grid: the grid generator laid none of them
  (79 M9 shapes, as without them), for a reason not found.
* M3 straps from the rails and M4 straps every eight rows, with the stacks to
  M9 only from the M4 straps: the grid generator removed the SRAMs' own
  M4-to-M9 vias (PDN-0195, 1,001 times) and all 24 SRAMs were cut off, with a
  halo on the SRAMs' pin side or without.

Result
------

The change went into a whole build with two others, so the figures below do
not isolate it: the RTL of the four cluster registers (the init sweep, the
ring-table hit, the affinity read word and the software read word; 88,896
cells against 87,406) and the M8-to-M9 vias of the grid check. Both builds are
the flow's own (``make picture``), at 8 threads.

==========================  ==================  ==================
stage (SS, ps)              c9f3d09 (6 um)      9c1aa03 (12 um)
==========================  ==================  ==================
placement                   +22.8               +23.3
clock tree, setup / hold    +2.8 / +6.3         +0.5 / +4.6
global route, setup / hold  -394.1 / -12.3      -334.9 / +1.5
gcell edges short           425                 226
detailed route, setup/hold  -483.3 / -9.8       -367.1 / -14.5
router markers at rest      119,109             73,203
==========================  ==================  ==================

The global route at the plan's layer adjustments (0.15, 0.15, 0.17, 0.04,
0.28, 0.05 on M2 to M7) was probed on the clock-tree database of 9c1aa03 by a
scratch script: 217 gcell edges short of free tracks, 24% of the die over what
detailed routing can fill, up to 148% near (307.8, 44.5) um, and setup
-371.9 ps before repair. The flow does not set the adjustments yet.

Not run: the change alone on the RTL of 465449c to detailed routing; the
static drop of the grid before sign-off.

Sign-off of the frozen database
-------------------------------

``signoff run signoff/urchin_dca.toml --record`` ran on this build (ac50d8b)
for 184 minutes and was stopped in its timing audit, with the clocks group,
the gate-level simulation and the audit groups not finished, so it has no
verdict and wrote no record. The groups that ended:

::

    PASS  lock, size, design, placement, structure, grid, macros, bench, crossings,
          equiv, coverage, rtl, mutants, parasitics, corners, power
    OPEN  lvs          6 of 7 items passed   fail shorts: 1858 shorts
    OPEN  drc          3 of 12 items passed  (M4.S.2 3925, M5.S.2 1093, M6.S.2 743, V5 463, V4 307, V6 265, M7 104, M2/M3 corner 15/6)
    OPEN  electrical   1 of 13 items passed  fail slew/func/SS: 291 pins over; worst 0.7191 ns (at most 0.32)
    FAIL  slack        26 of 37 items passed fail setup/func/SS: -0.25733 ns, 6213 of 65412 endpoints miss
                                             fail hold/func/SS: -0.015872 ns, 15 endpoints
          (and: nothing fails under the pending row for scan_out[2], which is now removed)
    OPEN  ir           0 of 2 items passed   fail drop/VDD: 4.4079 %, fail drop/VSS: 5.3871 %
    OPEN  routing      4 of 44 items passed

The partial sign-off of the ECO database was stopped at the same time, with
its clocks and ir groups not finished.

The groups that had not ended ran later on the same build, on their own
(``--only clocks,gatesim,antenna,sdc,constrained,exceptions,goals``)::

    N/A   antenna      the kit has no antenna rules
    PASS  gatesim      24 of 24 items passed, 1558 s
    ERROR sdc          0 of 1 items passed, 13190 s
            error run: openroad had not finished after 180 minutes (patience = 3 triples every time-out)
    ERROR exceptions   0 of 1 items passed, 13190 s
    ERROR constrained  0 of 1 items passed, 13190 s
    OPEN  clocks       0 of 1 items passed, 13190 s
    ERROR goals        0 of 3 items passed, 0 s

The timing audit of both modes at SS did not end, so the three audit groups
and clocks are not judged (pending rows). Goals found none of its figures
because the groups that measure them were not in the run.
