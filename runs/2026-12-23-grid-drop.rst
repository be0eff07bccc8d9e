Grid drop
=========

Sign-off's static drop on 44ea8d8 was 11.8% on VDD and 39.6% on VSS, against
the limit of 2.5% per rail. The worst VSS point was one row, not an area: 274
of the nodes over 100 mV lay on the VSS rail at y = 74.52 um, from x = 390 um to
the east edge.

::

    fail drop/VSS: 39.602 % (at most 2.5), 277 mV at output33898 (469.557, 74.52)

Cause
-----

* The rail at y = 74.52 um is the top rail of the middle strip, 1.08 um below
  the ring-table SRAMs. The memory grid took the rows' halo of 1.08 um, and the
  core grid leaves no stack inside a macro grid's halo, so under each SRAM
  cluster this rail had no stack at all and fed its cells along 80 um of an
  18 nm M2 rail.
* Apart from that row, VSS read 40 to 76 mV in the middle strip at both ends.
  There the VSS bumps (y = 39.62 and 89.62 um) lie over the SRAM rows, so their
  current comes down one fed M9 strap of 1.2 um before the M8 straps spread it.
* The SRAMs' own points read 65 to 95 mV. Each macro's current enters at one
  node on one 96 nm M4 bar, so that figure falls only with the mesh above it.

Trial
-----

Each variant rebuilt the supply grid on the routed database of ecb8ff5 (the
signal wires kept; the drop analysis reads only the supply nets, so the new
stacks' clashes with signal wires do not change it) and was then measured by sign-off's ir group alone
on that database. The grid was rebuilt by a scratch script that repeats the
power stage with the settings in the table. These figures are from those runs.

=========================================================  ======  ======
grid on the routes of ecb8ff5                              VDD %   VSS %
=========================================================  ======  ======
as built (M9 1.2 um, M8 every second rail, memory halo)    12.0    39.6
memory grid without halo                                   9.3     13.6
and M8 straps on every rail                                6.3     10.7
and M9 straps 2.0 um, to the die edge                      4.6     8.3
and six stack columns into the SRAMs                       5.0     8.2
=========================================================  ======  ======

Two variants were dropped before measuring or after it:

* M9 straps of 2.4 um read 4.0% and 6.7%, but leave 0.6 um between the
  supplies where the technology asks for 1.0 um beside a wire over 1 um wide
  (the grid generator warns, PDN-9521). 2.0 um is the widest legal strap.
  Straps of 2.0 or 2.4 um that end at the core edge lose the stacks to the
  outermost rails (a VDD rail at the top and a VSS rail at the bottom were cut
  off), so the straps now reach the die edge.
* M8 straps over the SRAMs, as part of the memory grid over the same-supply
  M4 bars, stopped the memory grid's stacks from M4 to M9 and cut all 24 SRAMs
  off. A separate grid for them was not tried.
* Six stack columns into the SRAMs gained nothing and would take more M5 to M7
  tracks over the SRAMs, so the stacks stay two columns wide.

Taken in 21cfaf1: no memory halo, M8 on every rail, M9 straps of 2.0 um to the
die edge. Of these, only the new stacks along the SRAM rows' edges stand on
the signal layers. The M8 and M9 changes touch no signal layer.

Not done
--------

* The drop is still over 2.5% on both rails. The SRAM nodes and the VSS ends
  of the middle strip lead, with no M8 over the SRAM rows and the VSS bumps
  over those rows.
* The trial figures are on ecb8ff5's routes and cells. The layout of 16ff8ce
  was signed off in full (below).

Layout of 21cfaf1
-----------------

The flow with the new grid placed at +22.8 ps, met +2.8 ps behind the tree
(hold +6.3 ps at FF) and came to -394.1 ps at global route, where hold was
-12.3 ps (-171.5 ps at ecb8ff5). The router rested after twelve rounds at
119,109 markers, and its final check then counted 292,388: 169,452 of them on
the supply nets, 165,040 V8 cut spacing faults among the M8 straps' vias to
M9, which took the grid's default cut pitch. ecb8ff5 had 40,690 of them, hidden
in its final count of 157,643. On the signal nets the count was 122,936, where
ecb8ff5 had 113,115 and 16a60f3 90,658.

a6dc544 gave those vias the stacks' cut pitch (0.1 um). The signal routes came
out the same (122,936 markers on signal nets, the same slack), but 83,484 V8
faults remained: the stacks already put V8 cuts at every crossing of a strap
with its own supply's rail, and the straps' own arrays stood 10 to 30 nm from
them. A geometric scan of the power stage's V8 cuts (pairs closer than the
technology's 57 nm) on trial grids gave:

=============================================  ==================================
M8 to M9 vias                                  V8 pairs under 57 nm
=============================================  ==================================
cut pitch 0.1 um (a6dc544)                     3,496 in a 60 x 30 um window
and at most two columns                        3,496 in the same window
and one row                                    none in the window, 964 on the die
=============================================  ==================================

16ff8ce takes one row. The 964 pairs left lie where an M9 strap crosses an
SRAM's edge (x = 169.2, 306.2 and 389.8 um), and stayed with a memory halo of
0.5 or 1.0 um, so the halo is not their cause. They are not yet mended.

Sign-off of 16ff8ce
-------------------

The whole sign-off (both modes, all corners, decks, mutants and the timing
audit, 4 cores, 140 minutes) ended ``SIGNOFF FAIL`` with 21 groups passed. The
slack group failed on an item that signoff/pending did not list yet
(scan_out[2], 16.1 ps late in the functional mode); it is listed now. Lines
from the run::

    fail drop/VDD: 4.7694 % (at most 2.5), 33.4 mV at u_control.u_learner.g_side[0].bank[1].u_ram.u_ram (35.144, 96.768)
    fail drop/VSS: 8.5189 % (at most 2.5), 59.6 mV at u_control.u_learner.g_side[0].bank[0].u_ram.u_ram (14.408, 96.384)
    fail setup/func/SS: -0.4868 ns (at least 0), g_port[0].u_front.launch_data[72]$_DFF_P_/QN to u_crossbar.g_stop[1].out_word[87]$_DFF_P_/D; 13550 of 64205 endpoints miss
    fail hold/func/FF: -0.01622 ns (at least 0), u_crossbar.g_stop[3].out_word[176]$_DFF_P_/QN to g_port[1].u_front.g_entry[2].payload[460]$_DFF_P_/SI; 67 of 64199 endpoints miss
    fail rule/V8.W.1: 128 of 'Exact width of a V8 instance' at (169.30, 37.51) in urchin_dca, ...
    fail shorts: 2105 shorts: ms0_data[270] to net16338, ...

===================================  ==============  ==============
item                                 16a60f3         16ff8ce
===================================  ==============  ==============
setup, func SS                       -426 ps         -487 ps
hold, FF                             -13.3 ps (28)   -16.2 ps (67)
slew misses at SS                    350             443
routing violations                   83,345          112,023
DRC rules failing                    10              11
LVS shorts                           1,960           2,105
static drop VDD / VSS                21.2% / 43.3%   4.77% / 8.52%
port skew at SS                      +95.8 ps        +72.2 ps
power                                225.2 mW        230.3 mW
===================================  ==============  ==============

The report names five of the 2,105 shorts, all between signal nets, and not
the rest. A scan of the power stage's DEF found no shape of one supply over
the other on M1 to M9 or V2 to V4. The V8 faults of the deck are the 964 router
markers at the SRAMs' edges above.
