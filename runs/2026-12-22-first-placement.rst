First placement of the RTL
==========================

The layout flow was taken through placement on the RTL at commit 5807d96
(64 tracker entries, registered commit, ring reset through an ``rr_clk``
register), with the flow at 21f1a9d, and then through the clock tree and the
first global route. Detailed routing was not run on this netlist.

Figures
-------

==============================  ==========================================
figure                          value
==============================  ==========================================
synthesized cells               92,449, of which 31,609 registers
synthesized area                30,780 um2, SRAMs included
core                            471.042 x 117.990 um (55,578 um2)
utilization at the floorplan    56.00%
scan                            31,607 flops in 17 chains
placed standard cells           137,293 with taps, 19,856 um2
utilization after placement     66.05%
SLVT share                      0.2%
==============================  ==========================================

===============  ========  ===========  =======  ==============================
stage            WNS ps    TNS ps       hold ps  notes
===============  ========  ===========  =======  ==============================
placement        -91.0     -21,937.5    +0.9     ideal clocks
clock tree       -191.7    -155,155.9   +1.8     9,448 hold buffers
===============  ========  ===========  =======  ==============================

Early sign-off on the placed DEF passed lock, placement (taps), exceptions,
constrained and sdc in both modes. Setup is at SS with the 5% derate and 22 ps of uncertainty, hold at FF, both
on placement estimates. The two async flops of the ``rst_n`` synchronizer are
the only registers without scan.

Cells by unit
-------------

The counts come from a second synthesis that keeps the units as modules
(``make synth-units``), so they add up to 97,840 cells rather than the flat
netlist's 92,449.

=========================  =======  ==========
unit                       cells    area um2
=========================  =======  ==========
port front end (each)      10,263   2,076
affinity table (each)      421      2,784
tracker                    31,773   3,276
crossbar                   13,220   1,508
control and learner        10,030   6,761
top                        82       8
=========================  =======  ==========

The table and control areas include their SRAMs (4 and 8 banks).

Failing paths
-------------

At placement, 731 of the 3,000 worst endpoints miss. By unit:

=========================================  ========  ========
endpoints                                  worst ps  failing
=========================================  ========  ========
stop 0 outputs (``ms0_data``)              -91.0     6
tracker held vectors and rules             -57.5     538
port front ends                            -48.2     121
crossbar stops and requests                -37.6     17
tracker decision registers                 -31.0     25
=========================================  ========  ========

The worst stop output still has a minimum-size inverter on the flop's
inverted output into the port buffer::

    u_crossbar.g_stop[0].out_word[450]$_DFF_P_/QN (SDFHx2_ASAP7_75t_R)   131.85
    rebuffer25646/Y (INVxp33_ASAP7_75t_R)       8.65 fF  394.63  225.65   357.50
    output39610/Y (BUFx2_ASAP7_75t_R)                             137.76   495.26
    ...   -91.01   slack (VIOLATED)

Behind the tree the clock is 13 levels deep with a mean latency of 579 ps at
SS, and setup falls by 100 ps. The port registers lie from -13.5 to +66.0 ps
around the mean at SS (``make port-skew``), where the limit is 37 ps; seven
registers are late.

Congestion
----------

The first global route ends with 52,409 tracks of overflow on 38,538 gcell
edges, and reports that 64% of the die asks for more than detailed routing
can fill. Demand is 59.5% on M2, 66.6% on M4 and 71.2% on M6, and 55% or less
on the vertical layers. At the cuts:

=======  ==============  ========  ========  ========  ==========
cut um   where           M2 use %  M4 use %  M6 use %  nets (all)
=======  ==============  ========  ========  ========  ==========
61.0     eighth          82.4      131.1     74.7      2,610
119.9    quarter         62.3      89.0      81.8      4,953
178.8    three eighths   45.1      63.3      90.2      4,111
237.7    centre          62.1      93.2      79.3      4,863
296.6    five eighths    58.8      107.0     88.4      3,780
355.4    three quarters  48.4      86.0      77.8      4,209
414.3    seven eighths   13.5      22.9      65.8      2,059
=======  ==============  ========  ========  ========  ==========

The run table gives this overflow on the clock-tree row. Repair on the
global-route estimates then met hold misses of up to 586 ps at scan inputs,
where the congested route detours the clock nets, and the run was stopped
there.

Cuts through an SRAM cluster lose M2 and M4 over the SRAMs, so their use of
those layers reads high. The quarter and centre cuts carry nearly twice the
2,560 wires of the plan's estimate, mostly launch words: the placer puts each
stop's select near its stop, so three ports' words cross the quarter cut
towards it.

Changes during bring-up
-----------------------

=========================================  ===============  ===============
change                                     before           after
=========================================  ===============  ===============
power via stacks two cuts wide             150,000 tracks   30,000 tracks
                                           of overflow      of overflow
stop output registers held under pins      -383 ps at the   +72 ps at the
                                           worst output     worst output
SLVT kept out of layout repair             26.4% SLVT       0.2% SLVT
=========================================  ===============  ===============

These were measured on earlier netlists with 96 tracker entries. Two further
boxes were tried on such a netlist and left out. In global routes of the
placement alone, a box holding the stop selects at the centre gave 47,662
short gcell edges, and that box with boxes holding each port's payload
entries in its column gave 90,554, because the tracker was pushed off the
centre. The same route without them, on this netlist, gave 24,440.

Not done or not checked
-----------------------

* Detailed routing, fill and GDS were not run on this netlist.
* The port-register spread misses its limit, and the clock is the builder's
  tree, not the planned H-tree.
* M8 carries no power: the mesh is M9 straps alone, fed from the bumps above
  them, and IR drop has not been measured.
* Timing is on placement and global-route estimates only.
