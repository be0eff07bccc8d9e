Tracker slab
============

The frozen layout's global route carries the most nets at the cut x = 294.6
um (4,747 of the seven eighth cuts' 1,553 to 4,747), and three markers in four
of its detailed route lie at x 280 to 340 um (runs, where the router rests).
The earlier reading blamed the spread of the payload entries; this one asks
which units the crossing nets join.

Reading
-------

``make cut-nets`` traces each net across a cut back and forward through the
unnamed gates (six levels) to the named registers and clock gates, and groups
the nets by the units at their two ends. On the frozen placement (the build
of 5ceaf6d, ``7_place.odb``):

=========  =====  =================================  =====
cut (um)   nets   largest groups                     nets
=========  =====  =================================  =====
236.1      3,658  port centres to stop 2             362
                  port 3's pins to its entries       307
                  port centres to stop 3             262
294.6      4,242  tracker to tracker                 795
                  port 3's pins to its entries       359
                  port centres to stop 3             265
                  tracker to unnamed ends            243
353.1      3,128  port 3's pins to its entries       245
                  learner to learner                 240
                  tracker to tracker                 194
=========  =====  =================================  =====

The tracker's registers lie from x 247.6 to 358.0 um (5 to 95%, median 279.5,
``make unit-spread``), so the cut at 294.6 um runs through it: about 1,300 of
the 4,242 nets there join the tracker, 795 of them tracker to tracker. Such
nets cross no eighth cut if the tracker lies between two of them; they are
not moved to another cut, which is why the earlier reasoning (that holding the
tracker at the centre would only move its traffic to the 236.1 um cut) did not
hold.

Trial
-----

In a worktree of b83a7da (the frozen flow), global placement held the tracker in one slab over
the core's height: the tracker's 2,896 named cells, and every unnamed gate
whose inputs all come from, or whose outputs all go to, cells already held
(eight rounds), 19,591 gates, 2,631 um2 in all, at half the slab's area: x
242.8 to 287.8 um, between the cuts at 236.1 and 294.6 um. The slab was
removed after global placement, as the region trials did (runs, unit
regions); everything else is the frozen flow. Built from its scan-swap stage
with ``make`` at 8 threads, to the global route.

=====================================  ===================  ===================
figure                                 frozen (5ceaf6d)     tracker slab
=====================================  ===================  ===================
tracker x, 5% / median / 95% (um)      247.6 / 279.5 / 358  243.9 / 264.5 / 286
nets at 236.1 / 294.6 / 353.1 um,      3,658 / 4,242 /      3,586 / 3,606 /
placed (cut-nets)                      3,128                2,838
setup at SS, placed                    +23.3 ps             +35.2 ps
setup at SS / hold, behind the tree    +0.5 / +4.6 ps       +0.4 / +2.4 ps
global-route nets at 236.1 / 294.6 /   4,312 / 4,747 /      3,919 / 3,923 /
353.1 um                               3,379                3,227
use of M4 / M6 at 294.6 um             83.2% / 79.8%        67.7% / 67.6%
gcell edges short at the end           226                  43
edges short of free tracks (GRT-9012)  450                  160
tracks over 115% (GRT-9012)            59,348 (37% of die)  78,923 (39%)
worst crowding                         149% at (307.8,      147% at (259.9,
                                       20.5) um             42.2) um
setup at SS, global route              -334.9 ps            -367.5 ps
TNS at SS, global route                -490.1 ns            -572.4 ns
hold at FF, global route               +1.5 ps              -48.2 ps
=====================================  ===================  ===================

The global route's lines::

    [INFO GRT-9038] Overflow: 43 tracks on 43 gcell edges, 43 edges short of tracks.
    [WARNING GRT-9012] 39% of the die asks for more than detailed routing can fill, up to 147% near (259.9, 42.2) um. With 78923 tracks over 115% and 160 gcell edges short of free tracks ...
    9_global_route wns_ps -367.5 tns_ps -572412.8 hold_ps -48.2

Worst setup path at the global route: port 0's launch register to stop 3's
output register (``launch_data[117]`` to ``out_word[132]``), the centre to
the far stop. Worst hold: scan hops between port 0's payload entries, whose
capture clock arrives 110 ps after the launch (349 against 235 ps), with one
hold buffer in the path; the global route's hold repair inserted 3,838
buffers and left 289 endpoints in its first round.

Second trial
------------

The first slab ran the full height, and its crowding sat at its south end,
where the centre column between the two south SRAM clusters also carries the
ports' payload wires from the south edge. The second trial held the same cells
north of the south SRAM row only (y 45.2 um up, the row's top plus its halo),
at 62% of the slab's area so that it still lay between the cuts: x 236.6 to
294.0 um. The slab's top 4 um overlap stop 2's output box; global placement
reported no conflict.

=====================================  ===================  ===================
figure                                 frozen (5ceaf6d)     north slab
=====================================  ===================  ===================
tracker x, 5% / median / 95% (um)      247.6 / 279.5 / 358  238.1 / 261.3 / 292
nets at 236.1 / 294.6 / 353.1 um,      3,658 / 4,242 /      3,799 / 3,452 /
placed (cut-nets)                      3,128                2,856
setup at SS, placed                    +23.3 ps             +44.1 ps
setup at SS / hold, behind the tree    +0.5 / +4.6 ps       +1.6 / +4.7 ps
global-route nets at 236.1 / 294.6 /   4,312 / 4,747 /      4,209 / 3,989 /
353.1 um                               3,379                3,213
use of M4 / M6 at 294.6 um             83.2% / 79.8%        75.2% / 73.9%
gcell edges short at the end           226                  114
edges short of free tracks (GRT-9012)  450                  120
tracks over 115% (GRT-9012)            59,348 (37% of die)  92,919 (38%)
worst crowding                         149% at (307.8,      153% at (288.4,
                                       20.5) um             46.7) um
setup at SS, global route              -334.9 ps            -332.9 ps
TNS at SS, global route                -490.1 ns            -400.2 ns
hold at FF, global route               +1.5 ps              -56.1 ps
=====================================  ===================  ===================

::

    [INFO GRT-9038] Overflow: 114 tracks on 114 gcell edges, 114 edges short of tracks.
    [WARNING GRT-9012] 38% of the die asks for more than detailed routing can fill, up to 153% near (288.4, 46.7) um. With 92919 tracks over 115% and 120 gcell edges short of free tracks ...
    9_global_route wns_ps -332.9 tns_ps -400182.6 hold_ps -56.1

Setup at the global route equals the frozen flow's and its total is 18%
smaller; the worst path is port 1's learner read into its read register.
Hold is broken as in the first trial, on a scan hop between two of port 3's
payload entries whose capture clock comes 113 ps after the launch (346
against 233 ps); the last round of hold repair inserted 3,741 buffers and
left 235 endpoints (20 paths listed over). The crowding now peaks at the
slab's south-east corner, where the wires that leave the centre column
eastward meet the slab's cells.

Third run: a second round of hold repair
----------------------------------------

The north slab's hold misses were left by the global-route stage's one round
of hold repair, after which the incremental reroute and legalisation changed
the wires again. The third run added a second round (parasitics estimated
again, hold repair, incremental global route and legalisation) to the
global-route stage of the north slab, and rebuilt that stage only:

=====================================  ===================  ===================
figure                                 frozen (5ceaf6d)     north slab, two
                                                            hold rounds
=====================================  ===================  ===================
setup at SS, global route              -334.9 ps            -321.1 ps
TNS at SS, global route                -490.1 ns            -387.0 ns
hold at FF, global route               +1.5 ps              -3.7 ps
gcell edges short at the end           226                  114
edges short of free tracks (GRT-9012)  450                  93
tracks over 115% (GRT-9012)            59,348 (37% of die)  91,206 (38%)
=====================================  ===================  ===================

The second round found 287 endpoints and inserted 3,891 more hold buffers.
Better than the frozen flow's global route in setup, total and short edges,
and within 5 ps of it in hold, this run was routed in detail (8 threads) to
compare the router's markers with the frozen layout's; it does not meet the
rule for detailed routing either (114 edges short, -321 ps), nor did the
frozen flow when it was routed. Violations after each of the router's
rounds:

=====  ================  ==================
round  frozen (5ceaf6d)  north slab, two
                         hold rounds
=====  ================  ==================
0      731,772           911,413
1      287,436           345,332
2      260,186           375,516
3      200,977           300,917
4      152,838           239,837
5      128,787           207,252
6      100,886           166,623
7      86,897            154,865
=====  ================  ==================

The run was stopped after round 7, at 1.8 times the frozen layout's
violations and falling no faster: the frozen layout rests at 73,203 markers
after twelve rounds. The slab's cut loads and short edges did not foretell
the detailed route; the tracks over 115% of what detailed routing can fill
(91,206 against 59,348) were the one global-route figure that pointed the same
way, in this one comparison. The global route's own
count of short edges is no guide at the stock capacity (design review E3).

Decision
--------

The first slab did what the reading foretold at the cut (the load at 294.6 um fell
by 17%, M4 and M6 there from about 80% to 68%, and the gcell edges short
from 226 to 43), but the crowding moved into the slab, south of the rows' gap
at the top of the centre column, more of the die lies over 115%, and setup at
the global route is 33 ps worse, with hold broken on the payload entries'
scan hops. The north slab kept setup (-332.9 ps) and cut the total and the
short edges, but broke hold the same way and put more of the die over 115%.
Neither of the first two runs was better than the frozen flow in every figure
at the global route, and neither was routed in detail. The third, with a
second round of hold repair, came closest (better in setup, total and short
edges, 5 ps short in hold, more tracks over 115%); routed in detail, it ran
1.8 times the frozen layout's violations at the same round. The frozen flow keeps the free
placement. What the trials show for the next layout: the tracker's own
nets are a third of the load at the busiest cut, and a compact tracker
removes them; its slab needs room at its edges for the wires that leave the
centre column; and a placement that moves the payload entries' clock gates
needs the clock plan's balanced gated branches (plan, clock plan), or their
scan hops fail hold by about 50 ps at the global route.

Not run: the detailed route of the third run past round 7, and sign-off of
any run. The runs' changes to the global-placement and global-route scripts
are not kept in the flow; the rules are as described above.
