Centre column
=============

At the floorplan of acc6b14 the detailed router rested after its first pass
with over a million markers, whatever the global route looked like. This run
record covers what the router was short of, the floorplan that fixed it
(16a60f3), and the first full layout on that floorplan. Every trial below
routed a placement or clock-stage database with the flow's own router
settings, at four threads.

The router does not follow the global overflow
----------------------------------------------

==============================================  ==========  ================
database of acc6b14, routed again               overflow    markers, passes
==============================================  ==========  ================
placement, as it was                            12,006      579,080, 1
clock stage, as it was                          (22,280)    734,280, 1
clock stage, stacks M3 to M8 taken out          247         587,449, 1
==============================================  ==========  ================

With the grid's stacks removed the global route is nearly clean, yet the
router still rests after one pass (DRT-9984: "121761 nets met in far more
places than rounds can part"). Its markers lie in the central 260 um of the
strip, up to 6,100 in a 10 x 10 um bin, and the ends are nearly clean although
their cells are packed at 99%. In the centre 40% of the markers involve the
repeater chains behind the stop selects (the last AND-OR of each bit on its
way to the stop's output register), 16% the root ports' data, 8% the
ring-table read words, all of them wires that cross the strip.

Two findings on the floorplan:

* Placement counts a stop's output box as a fence. The four boxes, 12 um deep
  under the stops' pins, took 5,400 um2 of rows for 1,054 um2 of cells, and
  left the other cells 76.4% of the rows. With 4 um boxes that fell to 64.8%
  and the global overflow to 7,018, but the router still rested after one pass
  (561,945 markers).
* The clusters, centred in their quarters with 10 um pin channels, filled 428
  of the 468 um of the south row, so the centre had SRAMs below it but for a
  9.9 um gap. The design's own plan asks for a centre column with no SRAM
  above or below it.

Holding each root port's payload entries (and launch registers) in its own
quarter of the band made things worse: the global overflow rose to 101,679
(211,028) and the router left 1,018,329 markers.

Clusters packed against the short edges
---------------------------------------

Ports 0 and 1 are packed from the west edge and ports 2 and 3 from the east
edge, which leaves a centre column free over the whole height. Placements of
the same netlist, routed at once:

=============================  ========  ==========  ============================
pin channel, density           rows %    overflow    markers by pass
=============================  ========  ==========  ============================
8 um, 0.66                     (n/a)     6,912       616,061 / 475,951 / 311,443 /
                                                     228,749 / 182,993 (stopped)
6 um, 0.66 (column 104 um)     50.9      867         529,942 / 278,730 / 141,490 /
                                                     ... / 61,238, rested at 63,528
4 um, 0.66 (column 136 um)     47.7      102         454,328 / 148,705 / 17,364 /
                                                     11,860 / 9,243 (stopped)
4 um, 0.55                     47.7      111         414,790 / 95,771 / 16,527
                                                     (stopped)
=============================  ========  ==========  ============================

"Rows %" is the placer's own figure for the movable cells over the rows that
they may fill. The 4 um channel with density 0.55 was taken (16a60f3), with
4 um output boxes. The floorplan check now holds each SRAM to its cluster's
span and the centre column empty, and its bad case moves an SRAM into the
column.

Layout of 16a60f3
-----------------

=================  ========  =============  =======  ==========  ============
stage              WNS ps    TNS ps         hold ps  overflow    DRC markers
=================  ========  =============  =======  ==========  ============
placement          +18.6     0              +1.0
clock tree         +0.6      0              +6.3
global route       -551.4    -955,465       -10.0    207
detailed route     -562.3    -1,036,837     -0.9                 93,794
=================  ========  =============  =======  ==========  ============

The first global route behind the tree overflows by 207 tracks (22,280 at
acc6b14). The router now works through eleven rounds (987,678, 556,252,
380,631 ... 92,800) and rests at 93,794, because the count falls too slowly
(DRT-9984). The markers no longer fill the centre: they lie in two strips
across the whole height at the column's edges (x 150 to 175 um and 280 to
320 um), where wires between the column and the ends change to the layers
that cross the SRAM rows. Detailed routing took 12 minutes.

The clock stage inserted 6,435 hold buffers and the global-route stage 9,879
more (16,314 in the final layout), besides 2,640 buffers for slew. The
global-route stage's setup repair was taken back because it cost hold slack
(RSZ-9930, -285.7 ps reached). The worst paths have few gates and long wires:
the init sweep's count to every SRAM (-551 ps), a launch register to a stop's
output register (-493 ps: four gates, then INVx2 repeaters driving 20 to 45
fF each, and a launch clock 104 ps later than the capture clock), and the
affinity banks' read words to the learner's update registers.

Trials on the clock-stage database of 16a60f3 that were not taken:

==================================================  ===========================
trial                                               global route
==================================================  ===========================
no copies of the clock gates (equivalence)          -615.9 ps, TNS -2,908,666,
                                                    hold -115.7 ps
tree evened out on global routes                    hold -139.6 -> -175.8 ps
hold repair before setup repair                     -488.2 ps, hold -32.0 ps
==================================================  ===========================

M8 straps for the static drop
-----------------------------

Straps of 0.2 um and of 0.1 um were tried again on this floorplan, in the
grid of the M9 straps. Both cut rails off (108 and 109 pieces, PSM-0069): the
grid then stops the stacks to the rails beneath a strap of its own. The same
0.2 um straps, 1.08 um apart, in a grid of their own left every shape
connected; the grid leaves them out over the SRAM rows, so they run across the
band, the centre column and the north centre. A layout with them (16a60f3
otherwise, 6 threads) was signed off in the ir group alone (17 minutes)::

    OPEN  ir           0 of 2 items passed, 992 s
            fail drop/VDD: 11.544 % (at most 2.5), 80.8 mV at _093706_ (44.847, 74.25)
            fail drop/VSS: 37.033 % (at most 2.5), 259 mV at output33900 (469.233, 74.52)

against 21.2% and 43.3% without them. The worst VSS point lies at the east
edge, 28 um beyond the last VSS bump column. The straps were taken (f04255c).

Layout of f04255c
-----------------

f04255c adds the M8 straps and sets the stacks' cut pitch to 0.1 um (below).
The M8 straps take no signal tracks, but the pitch changes the stacks' pads on
M2 to M7, and the route came out differently:

=================  ========  =============  =======  ============
stage              WNS ps    TNS ps         hold ps  DRC markers
=================  ========  =============  =======  ============
placement          +20.8     0              +1.0
clock tree         +0.2      0              +3.6
global route       -472.6    -779,293       -152.3
detailed route     -499.3    -895,568       -55.1    131,324
=================  ========  =============  =======  ============

The first global route behind the tree overflows by 225 tracks. Hold repair on
global routes reached its buffer limit (RSZ-0508) and left
-152.3 ps; the final layout holds 12,033 hold buffers against 16,314 in
16a60f3. The router rested after thirteen rounds (116,465 at best).

Equivalence
-----------

The checker gives no answer on the routed netlist against the RTL once the
clock tree has copied clock gates. The routed netlist against the placed
netlist, registers paired by name and copied gates allowed, is proved in
seconds (acc6b14, 16a60f3, f04255c), and the placed netlist against the RTL in
about a minute, which together prove the routed netlist (``make equiv``).
Without the copies the global-route stage of 16a60f3 ended at -615.9 ps and
-115.7 ps of hold, against -551.4 and -10.0 ps with them.

Sign-off decks on acc6b14
-------------------------

The DRC and LVS decks ran for the first time, on the layout of acc6b14
(``--only drc,lvs``, 43 minutes)::

    OPEN  lvs          6 of 7 items passed, 315 s
            fail shorts: 346 shorts: _000002_ to _000003_ to _000005_ to _000006_, ...
    OPEN  drc          3 of 12 items passed, 2599 s
            fail rule/V6.S.1-2-3: 25005 of 'Min. spacing between V6 : 45nm' ... (in the
            grid's via arrays, give add_pdn_connect a wider -cut_pitch)
            note: the deck ran on 125 of the die's 624 windows; --seed draws others

The other eight failing rules (M2 to M7 spacing, V4 and V5) follow from the
unconverged route. 16a60f3 set the stacks' cut pitch to 0.12 um (V6 cuts 88 nm
apart). Its own sign-off then found V6.S down to 362 markers but 13,648 of a
new rule, M5.W.3 (an M5 edge of an even multiple of 24 nm), at the stacks,
whose M5 pads the pitch made 144 nm wide. f04255c sets 0.1 um: pads of 124 nm,
V6 cuts 68 nm and V8 cuts 60 nm apart (V8 asks for 57).

Sign-off of 16a60f3
-------------------

The whole sign-off (``signoff run --record``, 4 cores, 130 minutes) ended::

    OPEN  slack        27 of 36 items passed, 1882 s
            fail setup/func/SS: -0.42556 ns (at least 0), g_port[3].u_table.g_bank[0].u_bank.u_ram/rd_out[1] to u_control.u_learner.u_update.word_low[1]$_DFF_P_/D; 14238 of 64213 endpoints miss
            fail hold/func/FF: -0.013272 ns (at least 0), ...; 28 of 64207 endpoints miss
    OPEN  ir           0 of 2 items passed, 2110 s
    OPEN  drc          3 of 13 items passed, 3603 s
    PASS  mutants      2 of 2 items passed, 3851 s
    OPEN  clocks       13 of 16 items passed, 7080 s
            fail port_skew/func/SS/clk: 0.095791 ns (at most 0.037), ...; 881 of 22704 port registers over
    OPEN  routing      4 of 44 items passed, 7765 s
    SIGNOFF OPEN urchin_dca (not signed off): 21 passed; open: routing, ir, drc, lvs, slack, clocks, electrical

Against acc6b14 setup at SS went from -778 to -426 ps, hold from -53 to -13 ps,
the LEF-rule violations from 292,307 to 83,345 and the slew misses at SS from
1,468 to 350; LVS shorts rose from 346 to 1,960.

Sign-off of the grid changes
----------------------------

On f04255c, in the groups that the grid bears on (8 cores; the clocks audit was
stopped after 70 minutes)::

    PASS  grid         7 of 7 items passed, 97 s
    OPEN  lvs          6 of 7 items passed, 908 s
            fail shorts: 1906 shorts: VDD to VSS, _000523_ to _000638_ to _000646_ to _000696_, ...
    OPEN  electrical   7 of 13 items passed, 1122 s
    FAIL  slack        26 of 37 items passed, 1125 s
            fail pending/output_setup/func/SS: nothing fails under the pending row urchin_dca:slack:output_setup/func/SS: remove the row
            fail setup/func/SS: -0.45477 ns (at least 0), rp0_data[455] to g_port[0].u_front.g_entry[3].payload[455]$_DFF_P_/D; 10404 of 64197 endpoints miss
            fail hold/func/FF: -0.061351 ns (at least 0), rp2_data[308] to g_port[2].u_front.g_entry[7].payload[308]$_DFF_P_/D; 2122 of 64191 endpoints miss
    OPEN  ir           0 of 2 items passed, 1147 s
    OPEN  drc          3 of 14 items passed, 1235 s
            fail rule/M8.L.1: 6516 of 'Minimum feature length of M8 : 40nm' ...
    OPEN  routing      4 of 44 items passed, 1958 s

The slack verdict is FAIL only because the row for the output setup, which
fails on 16a60f3, was stale here; the row is gone. The M8.L.1 markers lay
where the stacks' pads stood half on a strap. 44ea8d8 centred the straps on
rails, and its sign-off (``--only ir,drc,grid,lvs``, 21 minutes) ended::

    PASS  grid         7 of 7 items passed, 101 s
    OPEN  lvs          6 of 7 items passed, 334 s
            fail shorts: 1906 shorts: VDD to VSS, ...
    OPEN  ir           0 of 2 items passed, 762 s
            fail drop/VDD: 11.826 % (at most 2.5), 82.8 mV at u_control.u_learner.g_side[0].bank[1].u_ram.u_ram (35.144, 96.768)
            fail drop/VSS: 39.577 % (at most 2.5), 277 mV at output33898 (469.557, 74.52)
    OPEN  drc          3 of 13 items passed, 1131 s

The VDD to VSS short is the grid's: a scan of the supply shapes in the final
DEF of 44ea8d8 found 30,201 M8 shapes of one supply over the other, each strap
lying on a rail of the other supply, since the grid lays VSS first. On
16a60f3, without M8, there is no such short. ecb8ff5 moves the straps one rail
pitch up; its power stage leaves no overlap on M7 to M9 and every shape
connected. Its layout has not been signed off. 44ea8d8 has the routes of
f04255c (131,324 router markers, -499.3 ps in the flow), but ecb8ff5 routed
differently: global route -381.4 ps and -171.5 ps of hold, detailed route
-409.9 ps and -78.4 ps, 157,643 markers after twelve rounds; port skew behind
the tree +24.0 ps.

What was not run
----------------

The trials above were judged by the router alone; none of them was signed
off. The timing audit (clocks, sdc, constrained, exceptions) ran on 16a60f3
only. The layout of ecb8ff5 was not signed off. The 8 um and 4 um floorplans were stopped after a few passes, once their
trend was clear.
