Repair cells and SRAM clocks
============================

Three flow changes were judged on one netlist, the RTL at commit c1f6c79
(64 tracker entries, separate copies of the decision registers), from
synthesis through the clock tree. The flow is at 71cceb9.

Changes
-------

==============================================  ====================  ====================
change                                          before                after
==============================================  ====================  ====================
xp33 cells kept out of layout repair            placed WNS -60.8 ps,  placed WNS -2.3 ps,
                                                TNS -174.8 ps         TNS -5.4 ps
SRAM clocks through their own buffer, one       tree WNS -214.5 ps,   tree WNS -43.4 ps,
level above a register leaf, and no skew bound  TNS -195,639 ps       TNS -6,071 ps
on the tree                                     13 levels, 579 ps     8 levels, 458 ps
==============================================  ====================  ====================

Latencies are the mean clock arrival at the registers at SS. Setup repair had
sized port drivers down to INVxp33, which then drove long wires at 400 ps
slews. Hung on a leaf net, each SRAM clock pin added its 25 fF and a long wire
to a small leaf buffer and arrived up to 300 ps after the registers, so the
ring-table reads missed::

    u_control.u_learner.bank[7].u_ram.u_ram   clock network delay   877.52
    u_control.u_learner.hit_valid[1]$_DFF_P_  clock network delay   471.59
    ...   -212.98   slack (VIOLATED)

Behind the tree
---------------

The worst path now runs from the tracker's commit to a port's target
register, which is gated and takes its clock 80 ps before the tracker's::

    u_tracker.apply_commit[2]$_DFF_P_              clock network delay   466.24
    g_port[0].u_front.stage3_target[4]$_DFFE_PP_   clock network delay   385.75
    ...   -43.42   slack (VIOLATED)

The port registers arrive from -19.4 to +49.8 ps around the mean at SS, over
the 37 ps limit, and hold repair took 11,617 buffers, most on scan inputs.

Global route
------------

The first global route of this tree finds 25,208 gcell edges short of tracks
and 66% of the die over what detailed routing can fill. On its estimates the
clock arrivals spread far wider than on the placement's:

===================  ========  ========  ========  ========
estimate             1%        median    99%       latest
===================  ========  ========  ========  ========
placement            444.4     457.7     475.6     508.3
global route         540.1     582.0     888.9     1,082.8
===================  ========  ========  ========  ========

Hold then fails by up to 320 ps, on a scan link between two payload
registers. The flow's own global-route stage on the same tree (overflow of
35,067 tracks at the first route) added 21,741 hold buffers in its repair and
ended at -858.5 ps setup, -2,842,449 ps TNS and -543.0 ps hold on the
global-route estimates. The hold buffers that the earlier routed run (commit-lag) needed
after global routing come mostly from these detoured clock nets. Before
routing, the tree puts 98% of the registers within 31 ps of each other, though
a few gated ones, as above, come 70 ps early. The tree cannot be judged apart
from the congestion, so the next work is on the horizontal demand at the
cuts.

Not done
--------

* Repair on global-route estimates, detailed routing and GDS were not run.
* The clock is still the builder's tree, not the planned H-tree.
