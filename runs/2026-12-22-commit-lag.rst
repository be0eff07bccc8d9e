Registered commit at 64 tracker entries
=======================================

The first full-size run after the tracker's commit was registered and the
sizing parameter was set, at commit 175c760, taken from synthesis to detailed
routing and GDS.

Sizing
------

Synthesis of the current RTL gave 84,792 cells at 48 entries and 92,449 at 64,
about 420 cells an entry. 52 entries would come nearest the planned 87,000
cells, but at 52 the workload run fails one of the bench's ordering checks
("queue 416 changed target 123 to 023 with 4 writes unacknowledged"), whose
cause was not known when we chose. We took 64, where every bench run passes.
A later trace of the tracker at 52 entries showed that all ten commits of queue
416 carried target 0x023 and none 0x123, so the failure is the bench's guess of
the home bit, which the pins do not show (both targets give slice 0x23, no
push). The bench still makes that guess; until it stops, 52 entries cannot be
taken.

Figures
-------

===========  ========  ===========  =======
stage        WNS ps    TNS ps       hold ps
===========  ========  ===========  =======
placement    -32.4     -3,368.8     +0.9
clock tree   -169.2    -75,053.7    +1.2
===========  ========  ===========  =======

Placement is within 5% of the period (-37 ps). The worst placed path is the
crossbar transport from a port's launch register to a stop's output register
(``g_port[0].u_front.launch_be[6]`` to ``u_crossbar.g_stop[3].out_word[533]``,
-32.4 ps), then the tracker's held-rule registers (-30.2 ps).

After the clock tree the worst paths start or end at the ring-table SRAMs of
the learner (``u_init_sweep.count[8]`` to ``u_control.u_learner.bank[6]``,
-169.2 ps), and the clk skew report shows 351 ps between a port's write
pointer and its buffer clock gates::

     500.87 source latency g_port[3].u_front.write_ptr[2]$_DFFE_PP_/CLK ^
    -162.34 target latency g_port[3].u_front.g_entry[0].u_gate.u_icg/CLK ^
     350.94 setup skew

Global routing then needed 17,614 hold buffers, most on scan inputs of the
payload buffers, behind that skew.

Routing
-------

=================  ==========  =============  =======  ==========  ============
stage              WNS ps      TNS ps         hold ps  overflow    DRC markers
=================  ==========  =============  =======  ==========  ============
global route       -1,218.7    -6,075,388     -186.6   145,509
detailed route     -1,130.3    -5,604,234     -34.2                1,104,501
=================  ==========  =============  =======  ==========  ============

Router markers by kind: 618,456 shorts, 215,612 end-of-line keep-outs,
117,394 cut spacing, 80,502 end-of-line spacing, 37,666 metal spacing,
19,771 corner spacing, 15,044 cut shorts, 51 dead ends.

The run did not converge and should have been stopped at global routing. The
chain we read from the logs:

* The clock tree left 351 ps between the ungated port registers and the buffer
  clock gates.
* The flow times the shift paths too (test pins left free), so hold repair after
  global routing met that skew on every payload flop's scan input and inserted
  17,614 hold buffers.
* Those buffers pushed global routing to an overflow of 145,509 tracks, and the
  detours moved the worst setup path to the learner's read of a replica word
  (``g_port[2].u_table.learn_word_bank[1]`` to
  ``u_control.u_learner.u_update.word_low[25]``, -1,003 ps at repair).

The next run must first bring the gated and ungated sinks under each tap
together (the plan's clock structure), and judge the result at global routing
before detailed routing starts.

A second reading
----------------

A later run of the current flow on RTL c1f6c79 (runs/, clock repair) reached
-2.3 ps at placement and -43.4 ps after the tree, with 98% of registers
arriving within 31 ps of each other before routing, yet global routing still
overflowed by 35,067 tracks and fell to -858.5 ps. On routing estimates the
clock arrivals spread to 540 to 1,083 ps against 444 to 508 ps on placement
estimates, so congestion detours of the clock nets, not only the gated and
ungated balance, drive the hold buffers. The crossbar cuts carry 4,400 to 5,000
nets (M4 at about 90%), nearly twice the plan's 2,560 at the centre, because
launch words cross the strip from ports spread along it. Holding the stop
selects at the centre or each port's payload in its own column made overflow
worse. We take this as a floorplan and architecture question for the next
round, not a flow setting.
