Cells out of the SRAM rows
==========================

Where the global router's overflow comes from, read on the netlist of RTL
commit 1eafda4 (64 tracker entries, 93,041 synthesized cells) with the flow
at b493fee and after. Each trial below was judged by a global route of the
placed database (the flow's router settings, layers M2 to M7, no repair),
and the last ones also after the clock tree.

The overflow lies on the horizontal layers
-------------------------------------------

The first global route of the free placement (rows in every gap between the
SRAMs) overflows by 22,017 tracks, all of them on M2, M4 and M6: the vertical
layers stay below 51% everywhere. The overflowed gcells are binned below by
x (20 um bins); more than half of them lie at x 100 to 120 um, in port 0's
pin channels and the gap between the first two clusters, and by height most
lie between y = 0 and 40 um, inside the south SRAM row::

    x um    60   80    100    120  140  160  180  200 ... 340  360
    gcells  467  1215  4321   578  456  199  132  81  ...  96   57

The placer had put about 35,000 cells in the south row's pin channels and
gaps (1,000 to 1,800 cells in each 10 um channel). Inside the SRAM rows the
only horizontal layer that crosses the macros is M6, since the SRAMs block
M1 to M4, so every cell there reaches the rest of the block over M6 or
through the 10 um channel itself. The tightest gcell was at 212% of what
detailed routing can fill.

Trials at placement
-------------------

==============================================  ========  ========  =========  =====
floorplan                                       placed    placed    overflow   cells'
                                                WNS ps    TNS ps    tracks     rows %
==============================================  ========  ========  =========  =====
rows in channels and gaps (before)              -2.3      -5.4      22,017     56
no rows in pieces under 30 um (taken)           -36.8     -132.4    4,875      76
one row in two kept in those pieces             -6.7      -6.7      26,408     61
end ports held in 40% spans of the band         -54.1     -1,423    63,160     76
M9 strap pitch 12 um instead of 6 (not taken)   -132.2    -865.7    1,948      76
==============================================  ========  ========  =========  =====

"Cells' rows %" is the movable cell area over the area of the rows that
global placement may fill. With no rows in the channels the rest of the core
is 76% full, and the placed slack at SS is -36.8 ps, just within the 37 ps
that the specification allows at placement. Keeping every other row in the
channels is worse than keeping all of them: the placer fills those rows as
densely as before. Holding ports 0 and 3 in their own ends of the band
(about 3,050 and 2,560 um2 of cells in 4,564 um2 each) crowded ports 1 and 2,
the tracker and the control into x = 160 to 300 um, where the overflow
tripled.

The M9 straps reach every rail through a stack of vias, one stack every 3 um
along each rail, and each stack puts a pad on every layer from M2 up. With
one strap of each supply every 12 um the router finds 4% more tracks on M4
to M7 and the overflow falls to 1,948 tracks. The change was not taken: the
static drop has not yet been measured with either pitch, and the placement
of this trial lost 132 ps on the learner's page registers, which reach the
ring-table banks at both ends of the strip
(``u_control.u_learner.pin_page0[33]`` to ``u_control.u_learner.bank[7]``).

Crossing nets at placement
--------------------------

Nets whose cells lie on both sides of a vertical cut, on the taken placement,
by the register, SRAM or pin that starts them (traced back through buffers
and gates)::

    cut um                           120    179    238    297    356
    all nets                       2,674  3,294  3,730  3,524  4,023
    port front ends                1,281  1,385  1,485  1,159  1,037
    root-port pins (all ports)       348    776  1,132    923    768
    ring-table SRAM reads            232    232    234    234    246
    tracker                            0      0      0    234  1,227
    learner update, init sweep       145    156    189    174    165

The ring-table reads cross the whole strip, because the learner's compare
sits between the two clusters at the ends. The root-port pins of ports 2 and
3 reach buffers that the placer put up to 150 um west of their pins, and the
tracker sits at the east end of the band, so 1,227 of its nets cross the cut
at 356 um.

Behind the clock tree
---------------------

The clock tree adds about 103 mm of clock wire. The first global route behind
the tree overflows by 16,698 tracks (M6 7,975, M4 4,907, M2 3,632) against
4,875 at placement. Allowing the tree builder to copy clock gates (85 copies)
took the tree's setup slack at SS from -58.0 ps to -38.7 ps and hold at FF
to +1.8 ps, but left the overflow as it was.

On global-route parasitics the gated branches of the payload buffers arrive
about 100 ps after the ungated registers next to them (an entry's clock
gate to its flops through 109 ps and 104 ps buffer stages), and hold fails on
some 12,000 scan inputs where a chain passes from one entry's flops to
another's::

    g_port[2].u_front.g_entry[6].payload[472]  ->  g_port[2].u_front.g_entry[3].payload[444]/SI
    -80.63   slack (VIOLATED)

Routing and a partial sign-off
------------------------------

The flow at 56e9cd1 (64 entries) was taken on through global and detailed
routing:

=================  ========  =============  =======  ==========  ============
stage              WNS ps    TNS ps         hold ps  overflow    DRC markers
=================  ========  =============  =======  ==========  ============
clock tree         -38.7     -1,748.7       +1.8     16,698
global route       -731.6    -2,497,513     -321.2   21,392
detailed route     -694.3    -2,315,987     -138.2               1,209,463
=================  ========  =============  =======  ==========  ============

The overflow of the global-route row is after the stage's repair, which
inserted 5,328 buffers for design rules and 23,269 hold buffers. The worst
hold ends are now the launch registers (``g_port[0].u_front.launch_data[410]``),
whose gated branch arrives late on global-route parasitics. The detailed
router made one pass, left 1,209,463 markers (638,946 shorts) and stopped,
reporting that 159,763 nets meet in far more places than its rounds can part.
The markers lie in the centre half of the strip (x = 120 to 360 um) and the
band and north centre (y = 40 to 110 um); the ends are nearly clean::

    x um      0     40     80      120      160      200      240      280      320     360     400    440
    markers   3,318 8,340  35,906  122,005  144,464  173,628  191,523  158,097  259,441 95,939  13,862 2,940

A sign-off run on this layout, with only the groups equiv, gatesim,
structure, crossings, placement, macros and grid (stopped during the rtl
check), found a fault of the flow: the clock-tree stage had joined nine SRAM
clock pins (the four ring-table banks at the west end and five affinity
banks) to leaves of the ``rr_clk`` tree, which ends near them. So 9 of 1,800
SRAM inputs differed from the synthesized netlist, 4,661 crossings into those
banks were unlisted, and every bench run failed on the final netlist. The
outputs and registers were otherwise proved equal. The stage now joins each
SRAM to a leaf of its own clock (65bff03). placement, structure, grid and
macros passed; the reset crossing still fails, as signoff/pending says.

Next
----

* Take the strap pitch of 12 um once the static drop with the workload's
  power has been measured on a routed layout.
* Link the scan chains by clock gate and leaf, so that no link crosses from
  one gated branch to another.
* Hold each end port's payload buffer and its root-port buffers in the band
  under its pins without crowding the centre; the end-port trial shows that
  the rest needs the room that the ports leave.
