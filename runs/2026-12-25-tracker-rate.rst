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

Not done: no placement or routing change was tried for the larger tracker,
and no hold repair after routing. The sign-off groups that ran on this build
are in the table of sign-off runs and the README.
