Tracker rate
============

The tracker lost the requirements' rate and latency whenever writes needed new
entries, and two of its orders could hold a port without bound. Four bench
runs were added that fail on the tracker of b40cbe0, the tracker was mended,
and the layout was built again from synthesis.

Faults and causes
-----------------

==================================  ===========================  ==============================
input (bench run)                   tracker of b40cbe0           cause
==================================  ===========================  ==============================
each port rotates over 13 queues    0.50 writes per cycle,       a zero entry counted as free as
of its own stop (``rotation``)      latency up to 64 cycles      a never-given one, and one take
                                                                 per cycle
104 handles over 52 entries         3.7173 writes per cycle      one take per cycle
(``workload``)                      (321.50 GB/s)
four new queues at one edge         injected after 6, 8, 10      one take per cycle, and a
(``new_queues``)                    and 12 cycles                refused take loses its request
a stop without credits holds a      3 of 12 new queues of the    the take order moved only on a
port's new queue                    other ports leave            committed take
(``stalled_stop``)
three ports write a queue that the  port 3 waits over 1,000      the lowest claiming port became
learner moves every 12 cycles       cycles while port 0 injects  the drain owner
(``starved_port``)                  21 writes
==================================  ===========================  ==============================

Mend
----

* Four free choices are registered a cycle ahead, two from each end of the
  table, never-given entries before zero ones and the present choices last.
  Every port can take an entry in one cycle; the writes that need one are
  ranked in take order and the k-th uses choice k. Of the writes of one new
  queue only the first in take order takes an entry.
* The take order starts with ports allowed in the last cycle before their
  stop request was up, and its pointer moves past every port allowed a take
  with its request up, committed or not.
* Drain claims, the order of two writes of one entry and victim reservations
  rotate after the last owner or reserver. The owner is now set by every give
  and retarget as well.

The first version missed the clock in synthesis's estimate by 201 ps, out of
its reach (FLOW-042; the old tracker missed by 47 ps). The paths went through
the fan-out of the decision's entry registers and hit bits, through the
confirmation of the free choices, and into the victim reservation. After the
timing commit (115eb99) the held vectors search the handles as the edge
leaves them, the entry update reads its own copy of the decision's entries, a
choice is confirmed against one per-entry vector of entries that the last
decision touched, and a victim is never a free entry, so the reservation no
longer waits on allow. The estimate then missed by 55 ps.

The Murphi pipeline model, the plan's tracker rules and the interface rows for
two writes of one queue follow the new rules (model-checking note).

Results
-------

Bench on 115eb99 (``tests/run_bench.sh``): all 16 runs pass. ``workload``
carries 3.9940 writes per cycle (345.43 GB/s) with 104 handles and at most 40
queues in flight; every ``rotation`` case carries 4.0000 writes per cycle with
latency 6; ``new_queues`` sees 6 cycles for every write. ``make formal``
proves ``tracker_claim`` again, with two invariants added (a reserved entry
is valid; free choices are apart, and takes of one cycle differ in entry and
handle).

Layout, ``make picture`` at 8 threads on 115eb99, against the frozen build of
5ceaf6d:

=================================  ===================  ===================
figure                             frozen (5ceaf6d)     115eb99
=================================  ===================  ===================
synthesized cells                  88,896               96,391
synthesis estimate at 740 ps       -47 ps               -55 ps
utilization, floorplan             56.4%                57.6%
setup at SS, placed                +23.3 ps             +5.5 ps
setup / hold, behind the tree      +0.5 / +4.6 ps       -64.7 / +2.9 ps
setup / hold, global route         -334.9 / +1.5 ps     -336.5 / -51.6 ps
total negative slack, global       -490.1 ns            -597.6 ns
route
gcell edges short of free tracks   450                  1,619
nets at the cut 294.6 um, global   4,747                4,568
route
setup / hold, detailed route       -367.1 / -14.5 ps    -351.9 / -34.6 ps
router markers at rest             73,203               114,291
=================================  ===================  ===================

The model's three-port claim run then showed the order on one entry checked in
pairs: a write with another target that was itself kept out still kept out a
later write with the entry's target. f376e4f lets the first write in order
whose own rule passes lead, and keeps out only writes whose target differs
from the leader's (bench ``three_ports`` fails on 31acba0 by the order of two
writes and passes on f376e4f). The same commit took the reservations out of
the take rank and compares the hit entry with each port's last decision before
the late take bits. Built again the same way:

=================================  ===================  ===================
figure                             115eb99              f376e4f
=================================  ===================  ===================
synthesized cells                  96,391               96,119
synthesis estimate at 740 ps       -55 ps               -100 ps
setup at SS, placed                +5.5 ps              -64.2 ps
setup / hold, behind the tree      -64.7 / +2.9 ps      -123.0 / +3.2 ps
setup / hold, global route         -336.5 / -51.6 ps    -333.1 / -15.9 ps
gcell edges short of free tracks   1,619                2,318
nets at the cut 294.6 um, global   4,568                5,029
route
setup / hold, detailed route       -351.9 / -34.6 ps    -361.4 / -11.4 ps
router markers at rest             114,291              143,470
=================================  ===================  ===================

The build of f376e4f is the frozen database from here on.

The worst hold paths at the global route of 115eb99 run from the root ports' data pins
into payload entries behind clock gates (about 108 ps of capture latency). The
global route's crowding (up to 155% near x = 308 um) lies over the tracker, as
before, and the larger tracker adds to it.

Sign-off excerpts
-----------------

Frozen database, the build of f376e4f (``signoff run signoff/urchin_dca.toml --only ...``,
four runs; the parasitics row in signoff/pending was added after the run, which therefore shows FAIL):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 52 s
   PASS  placement    4 of 4 items passed, 68 s
   PASS  structure    7 of 7 items passed, 70 s
   PASS  design       14 of 14 items passed, 76 s
   PASS  grid         7 of 7 items passed, 95 s
   PASS  macros       7 of 7 items passed, 140 s
   PASS  equiv        6 of 6 items passed, 189 s
   PASS  crossings    7 of 7 items passed, 198 s
   PASS  rtl          6 of 6 items passed, 237 s
   PASS  power        4 of 4 items passed, 1364 s
   FAIL  parasitics   0 of 3 items passed, 1504 s
   OPEN  electrical   7 of 13 items passed, 1504 s
   OPEN  slack        26 of 36 items passed, 1512 s
   PASS  corners      11 of 11 items passed, 1513 s
   OPEN  lvs          5 of 7 items passed, 408 s
   OPEN  drc          3 of 13 items passed, 915 s
   OPEN  routing      3 of 44 items passed, 1679 s
   OPEN  ir           0 of 2 items passed, 1434 s
   PASS  gatesim      24 of 24 items passed, 790 s
   fail SS: 1 of 154643 loaded nets have no or partial parasitics (unrouted or open?): net143059
   fail slew/func/SS: 258 pins over; worst rebuffer364436/A 0.642 ns (at most 0.32), rebuffer12572/A 0.6384 ns (at most 0.32) [open: on ac50d8b: 
   fail setup/func/SS: -0.3238 ns (at least 0), g_port[0].u_front.launch_data[332]$_DFF_P_/QN to u_crossbar.g_stop[0].out_word[347]$_DFF_P_/D; 10
   fail hold/func/FF: -0.01577 ns (at least 0), u_crossbar.g_stop[3].out_word[564]$_DFF_P_/QN to g_port[2].u_front.g_entry[7].payload[375]$_DFF_P
   fail shorts: 2241 shorts: ms0_data[131] to ms0_data[143] to net13825 to net14849, _001185_ to _001901_ to ms0_data[142], _000356_ to _000384_ 
   fail drop/VDD: 3.888 % (at most 2.5), 27.2 mV at clkbuf_leaf_375_clk (328.104, 46.17) [open: on 5ceaf6d: 3.62% on VDD (25.3 mV at a cell at (3
   fail drop/VSS: 3.4336 % (at most 2.5), 24 mV at clkbuf_leaf_414_clk (369.846, 45.9) [open: on 5ceaf6d: 3.62% on VDD (25.3 mV at a cell at (387

ECO of f376e4f (``signoff run signoff/urchin_dca_eco.toml --only ...``, three runs; the routing
group of the last was stopped unfinished):

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  size         2 of 2 items passed, 69 s
   PASS  placement    4 of 4 items passed, 88 s
   PASS  structure    7 of 7 items passed, 88 s
   PASS  grid         7 of 7 items passed, 121 s
   PASS  macros       7 of 7 items passed, 133 s
   PASS  equiv        6 of 6 items passed, 153 s
   PASS  frozen       5 of 5 items passed, 386 s
   OPEN  electrical   7 of 13 items passed, 1150 s
   PASS  parasitics   3 of 3 items passed, 1155 s
   OPEN  slack        26 of 36 items passed, 1161 s
   PASS  corners      17 of 17 items passed, 1165 s
   OPEN  lvs          6 of 7 items passed, 330 s
   OPEN  drc          3 of 13 items passed, 838 s
   fail slew/func/SS: 36 pins over; worst u_crossbar.g_stop[0].out_word[347]$_DFF_P_/D 0.4152 ns (at most 0.32), u_crossbar.g_stop[0].out_word[36
   fail setup/func/SS: -0.28434 ns (at least 0), u_control.u_learner.g_side[1].bank[5].u_ram.u_ram/rd_out[5] to u_control.u_learner.g_side[1].hit
   fail hold/func/FF: -0.014918 ns (at least 0), u_crossbar.g_stop[3].out_word[564]$_DFF_P_/QN to g_port[2].u_front.g_entry[7].payload[375]$_DFF_
   fail shorts: 2087 shorts: _037995_ to ms0_data[158] to net16446, ms0_data[258] to ms0_data[262], ms0_data[274] to net126787 to net237423 to ne

Later runs on the same ECO database, the first seven groups at 4a1e808 and
routing and ir at 18fe8c8 (the same bench, with the RTL, constraints and flow
of f376e4f):

.. code-block:: text

   PASS  design       14 of 14 items passed, 64 s
   PASS  crossings    7 of 7 items passed, 171 s
   PASS  rtl          6 of 6 items passed, 435 s
   PASS  bench        16 of 16 items passed, 437 s
   PASS  coverage     4 of 4 items passed, 446 s
   PASS  mutants      2 of 2 items passed, 754 s
   PASS  gatesim      24 of 24 items passed, 861 s
   OPEN  routing      4 of 44 items passed, 1358 s
   OPEN  ir           0 of 2 items passed, 1142 s
   fail drop/VDD: 3.5067 % (at most 2.5), 24.5 mV at clkbuf_leaf_375_clk (328.104, 46.17)
   fail drop/VSS: 3.3244 % (at most 2.5), 23.3 mV at rebuffer2947 (309.609, 45.9)

Not done: no placement or routing change was tried for the larger tracker,
and no hold repair after routing. The sign-off groups that ran on this build
are in the table of sign-off runs and the README.
