Urchin-DCA testbench
====================

The top-level testbench ``urchin_dca_tb`` drives the block through its ports
alone and checks every output in every cycle against a reference model. We
wrote the model and the tests from the specification (Urchin-DCA
specification) and the interface document (Urchin-DCA interface), and not from
the RTL. The model is the package ``dca_ref_pkg`` in ``model/dca_ref.sv``, the
agents are in ``tb/urchin_dca_tb.sv`` and the tests in
``tb/urchin_dca_tests.svh``.

Agents
------

* Four root-port drivers offer writes on valid and ready and hold each write
  until it is accepted. While a port is idle its other inputs carry random
  values. Every write carries its port and a serial number in its first data
  bytes, so each injection names the write it belongs to.
* Four mesh-stop models return a credit and an ack for every injection. The
  credit comes back after 1 to 6 cycles unless a test changes that, and the
  ack after a delay drawn per write, on a random ack port, so acks return out
  of order. A test can withhold the credits of a stop or the acks of a queue.
* Two snoop feeds send directed snoops, snoops of bound pages by one of two
  cores, and snoops that miss the ring table.
* A register-ring master keeps one request for this node outstanding. Between
  requests it sends packets that pass through: requests with a non-zero hop
  and responses or errors of other nodes.

Some tests place a new queue on a chosen tracker entry. Every entry is
first given a queue of its own. Then each other entry gets one write of its
queue whose ack is held, so the chosen entry is the only free one, and the
tag of the new queue's first injection must name it.

The victim of a reservation is found after the fact. Every entry holds a write
whose ack is held, a new queue reserves, and then one write of each entry's
queue is sent on the other three ports. Only the write that hits the reserved
entry waits, and its queue names the victim.

``clk`` takes its period from ``+period_ns``, and ``rr_clk`` runs at 4.0 ns
from an unrelated phase. Inputs change and outputs are read at the falling
edges. The one exception is ``rst_n``, which a test can also pulse low around
a single rising edge, from a few picoseconds up to just under one cycle. Every
run starts with both resets asserted, and nothing is judged before reset has
acted, so the runs also pass from random and all-ones starts.

Checks in every cycle
---------------------

Edges are counted on ``clk`` from the edge at which a write is accepted. An
ack or credit is dated by the edge at which the block's pins sample it.

==================  ==========================================================
output              check
==================  ==========================================================
``msM_valid``       Each injection is the oldest pending write of one port,
                    with its address, data and byte enables, and no write is
                    injected twice or lost. It comes at least 6 cycles after
                    the accept, and exactly 6 where a test has no contention.
                    No stop injects from three edges after ``rst_n`` falls
                    (one edge in test mode) until ready rises after the sweep.
``msM_slice``,      The slice and push bit follow the queue's affinity entry
``msM_push``        and the slice map (``{1, 0, qhash(qh)}`` while disabled),
                    and the stop is ``slice[6:5]``.
credits             A stop never injects more than 16 writes plus the credits
                    that the pins sampled at least 4 edges earlier.
``msM_tag``         The tag is below 36. While a queue has writes in flight,
                    its writes keep one tag and one target, and no other queue
                    uses that tag. An entry changes queue or target only when
                    the count that its decision read was zero, and a write with
                    the old target never commits at a registered count of 1,016
                    or more. No entry has more than 1,023 writes in flight.
``rpP_ready``       Low from three edges after ``rst_n`` falls (one edge in
                    test mode) until the sweep ends, and high on all ports at
                    exactly the 261st edge after the last edge that samples
                    ``rst_n`` low (the 259th in test mode). That is edge 258
                    counted from the last edge of the logic reset, one edge
                    after the sweep writes its last row. After that it is
                    high while two or more buffer entries are free and low
                    when none is.
``rr_out_*``        Every packet that passes leaves two ``rr_clk`` cycles
                    after it enters, a request with its hop less one. An answer
                    carries hop zero and the request's address, and only
                    comes for an outstanding request. An error carries the
                    request's data. Nothing leaves while ``rr_rst_n`` is low.
==================  ==========================================================

Register reads are compared with the model's register map, and the counters
with the events that the model predicts.

A write accepted at an edge up to three edges after ``rst_n`` falls is counted
as lost, even when a short pulse has already ended, because the logic reset
acts at the following edge.

Runs
----

Each run is one line of ``tb/runs.txt``. The review cases are those of the
design review (Design review).

================  ===========================================================  ==============
run               what it covers                                               review case
================  ===========================================================  ==============
``workload``      four ports at one write per cycle, each to its own stop,     5
                  72 queues (twice the tracker's entries), acks after 4
                  to 27 cycles (three quarters of the entries) and
                  credits streaming, snoops retraining queues between two
                  cores of one slice; prints the throughput over a
                  3,000-cycle window and the most queues in flight in it,
                  which must not exceed the entries
``latency``       single writes, full-rate streams and writes with gaps
                  without contention, each exactly 6 cycles; prints the
                  largest latency
``disabled``      one disabled queue at one write per cycle to
                  ``qhash(qh)``, four such streams at once, one queue on two   1, C
                  ports alternating at its stop, four ports taking one stop
                  in turn
``migrate``       a queue moved by the learner on each port alone and on two   4, 9, B
                  ports, the drain owner against a port that keeps the old
                  target, a full-rate port beside a migration held by its
                  acks, one queue written at one edge by two ports with two
                  targets while its entry is zero, where the first of the two
                  in round-robin order after the port that gave the entry
                  must go first, and a write held by its stop's credits
                  against another port's new write, on every pair of ports.
                  After a fabric reset each tracker entry is given by one
                  port and then claimed by all four at one edge, and the
                  port after the giving one must commit first
``full``          every entry in flight with one more queue waiting for a      A
                  victim, three busy ports with new queues on the fourth, a
                  queue held at its count limit (1,016 to 1,023 in flight),
                  a stray ack to every entry at zero, every port taking
                  every entry for a queue whose slice bits are all set,
                  a few free entries (every subset of each aligned group
                  of four, alone and with the farthest entry) with as
                  many new queues at one edge, up to four, which must all
                  leave within 40 cycles on distinct free entries,
                  reservations from random phases until every entry has
                  been the victim (at most 800), and the victim order
                  past an entry that a waiting write holds
``paused``        a paused queue resuming behind a stall while 120 new         3
                  queues allocate, a waiting write that picks up an entry
                  allocated meanwhile, two ports missing on one new handle,
                  and a new queue written again 0 to 3 edges behind its
                  first write on every pair of ports, the first write
                  taking its stop's last credit so that the second waits.
                  The second must join the first one's entry, and a
                  neighbour handle (bit 4 inverted) must take its own
                  entry within 40 cycles of the credits' return
``credits``       a stop without credits and ready falling at a full           6
                  buffer, slow credits, the learner writing the bank of a
                  port whose writes wait behind a stalled decision, random
                  credit stalls
``fabric_reset``  ``rst_n`` in mid-traffic with the ring running (error        7
                  answers), a write in the first ready cycle, snoops of stale
                  pages ignored, registers back at reset values, stray acks,
                  short resets, a reset with the synchronizers bypassed,
                  a two-cycle reset while the learner holds a
                  half-trained word, and resets of one cycle and pulses
                  of 20 to 720 ps around one rising edge, in traffic and
                  idle, with and without the synchronizers, each followed
                  by a write on every port at the first ready edge. Two
                  trained queues are sent again after a reset of 12 cycles
                  and after one of a single cycle. One has six writes in
                  flight and a second port waiting at its drain, the other
                  an idle entry. After the reset every write, on its old
                  port or another, goes to the queue's home slice with one
                  tag, the first at the first ready edge in exactly 6
                  cycles. The six stale acks, half during the sweep and
                  half after, all count in ``STRAY_ACKS`` and no new ack
                  does. A snoop of the swept page is ignored, and a
                  retrain then moves both queues, which needs their counts
                  at zero
``ring_reset``    ``rr_rst_n`` at 12 points of a request with the fabric       8
                  running, and a request or a passing packet in the first
                  cycle after each
``regmap``        every slice-map entry and register at reset and after
                  writes with the unused bits set, ring-table entries,
                  counter clears, stray acks (a tag beyond the tracker, two
                  acks for one write), ``STATUS`` writes, unmapped
                  addresses, a second request while one is outstanding,
                  forwarding at 80% of the ring's slots, and the counters
                  driven past bit 14
``learner``       current core 5 then 6 gives 6, thresholds 0, 1, 3 and 15,    2
                  the learner disabled, both halves of one word, feed and
                  software conflicts on a ring bank, hits dropped behind a
                  port that holds the learner, and pairs of queues whose
                  rows differ in one address bit, in every bank. Port 1
                  reads a queue's bank at every edge while the learner
                  moves the queue. Its write keeps the old target, port 0's
                  write with the new one waits for that write's ack, a
                  second hit waits, and one idle edge on port 1 (a pause or
                  a reuse) lets the word in. All four ports hold the learner
                  off a bank while software clears a ring-table entry that a
                  snoop has just read. The hit is counted and retrains the
                  queue with the old handle once the ports stop, and a
                  later snoop of the page misses
``model_check``   the six cases of the tracker model check (Urchin-DCA
                  tracker model check, Cases found), random traffic with
                  more queues than entries, and a drain claim on every
                  tracker entry against a port that keeps the old target
``rotation``      four ports at one write per cycle, port ``p`` rotating
                  over new queues of stop ``p``, credits back after one
                  cycle and acks after a fixed delay: 13 queues per port
                  (20,000 cycles counted), 8 queues, bursts of 2 and of 4
                  over 13 queues, and 26 queues with acks after 4 cycles
                  (4,000 cycles each); each must carry 3.989 writes per
                  cycle
``new_queues``    a new queue on every port at one edge, each to a stop of
                  its own, at the first ready edge after a reset and in 47
                  later sets, the last 35 on entries of paused queues; each
                  exactly 6 cycles
``stalled_stop``  a port whose new queue waits at a stop without credits,
                  and 12 new queues of the other three ports at the other
                  stops, which must all leave within 100 cycles and each
                  within 4 cycles of its port's last injection; on every
                  port
``starved_port``  three ports writing one queue in 90% of cycles while the
                  learner moves it to a new core every 12 cycles, acks
                  after 5 to 120 cycles; six writes of the queue on a
                  fourth port, at random gaps, must each leave within
                  1,000 cycles of its accept
``three_ports``   one queue on three ports with two targets, the port that
                  keeps the old target rotating over ports 0 to 2. One
                  port's write with the entry's target waits at its
                  decision for a credit, the old target's write comes in
                  behind it, and a third port's write with the entry's
                  target comes last. When the credits return, the two
                  writes with the entry's target must leave in successive
                  cycles. Then two ports stream the queue, 0 to 80% idle,
                  with every ack one edge after its injection, and the
                  learner moves the queue before each of 12 writes of the
                  other port, which keep the old target and must each
                  leave within 100 cycles of the accept, while no
                  streaming write waits more than 40 cycles
``resume_take``   once every entry has been given and is at zero, paused
                  queues written again on some ports at the edge at which
                  new queues are accepted on the others, each to a stop of
                  its own: 10 trials on every ordered pair of ports and 3 on
                  every mix of paused and new queues over three and four
                  ports (235 trials). Each write must leave exactly 6 cycles
                  after its accept, a paused queue on its own entry and the
                  new queues on distinct other entries
``resume_next``   once every entry has been given and is at zero, a new
                  queue on one port and a paused queue on another, each to
                  a stop of its own, accepted one edge apart (6 trials on
                  every ordered pair of ports) and two and three edges apart
                  (2 each). Both writes must leave exactly 6 cycles after
                  their accepts, and the paused queue must keep its entry
                  unless the new queue took it
``kept_entries``  new queues written from a reset one at a time, each
                  acknowledged before the next, with queues written before
                  written again in between, and in every second fill two to
                  four new queues at one edge. Until every entry has been
                  given, a new queue must take an entry that was never
                  given, and a paused queue its own entry (8 fills)
``never_given``   new queues written from a reset one at a time, each
                  acknowledged before the next, until one to four entries
                  were never given, then as many new queues at one edge and
                  one to four at the next, each edge's writes to stops of
                  their own: queues 590, 413 and 2004 and every pair of
                  counts (17 trials). Each write must leave exactly 6
                  cycles after its accept, those of the first edge on the
                  entries never given
================  ===========================================================  ==============

A queue is counted in flight from the accept of a write until the ack of its
last write. The tracker counts from the decision, so the bench's figure is the
larger. The bounds of the last three runs allow for contention between new
entries: a take that meets another waits for its stop request, which returns
two cycles after a refusal. A turn at a drain lasts one ack round trip at most
(125 cycles in ``starved_port``), so 1,000 cycles allow eight turns.

In ``three_ports`` an entry's count is back at zero four cycles after its
last commit, because every ack returns one edge after its injection. A write
with the old target needs one drain and two cycles for its stop request, so
100 cycles allow for many turns lost to the other ports. A streaming write
waits for two drains at most, one for the old target and one to move the entry
back.

``allowed_first`` drives one part of ``migrate`` on all twelve ordered
pairs of ports, each with both handle polarities (24 trials, about 9,300
cycles). One port gives a new queue its entry. A waiting port reads the
queue's bank with fillers up to its own write, so that write keeps the old
target, and the old target's stop has spent its 16 credits, so the write stays
allowed at its decision. The learner then moves the queue, and a late port's
write with the new target meets it there while the entry is zero. The owner is
the port just before the late one (the waiting port itself when the late port
follows it), so round-robin order after the owner puts the late write first,
and only the order of writes allowed in the previous cycle keeps the waiting
one first. The late write must leave after the waiting one. The run also
checks its preconditions: every credit of the old stop is spent, the waiting
write is the only one left on its port when the late one comes, the two go to
the old and the new target's stop, and both use the entry that the owner gave.
In ``migrate`` the owner is the third port, which for the pairs (2, 0) and
(3, 0) already puts the waiting port first.

The last part of ``migrate`` checks the owner that a give sets, on every
tracker entry. It starts with a fabric reset, so each new queue takes an entry
that was never given, and 36 new queues cover the tracker. Ports 0 to 3 give
the entries in turn. The giving write has the queue's home target and its ack
is held. The learner then moves the queue, and all four ports write it at one
edge with the new target. Each write finds the entry busy with another target
and claims the drain. The first claim in round-robin order after the owner
makes that port the owner, and it must commit first when the ack returns. That
is the port after the giving one. The giving port claims as well, because with
the three other ports alone an owner one port too low would name the same
port. Each trial stops the run if another write is in flight, if the new queue
takes an entry given before, if a write leaves before the ack, or if the four
writes differ in accept edge, entry or slice. The part adds about 6,700 cycles
to the run.

``resume_take`` first writes new queues one at a time, each acknowledged
before the next, until every entry has been given. Queue 381 (stop 3) is then
written once on port 2, and again on port 1 at the edge at which port 0's
write of new queue 527 (stop 0) is accepted. Each later trial resumes the
queues written last, because their entries lie where the next free choices
are made. It starts 0 to 3 cycles after the last ack, so that the resumed
write meets the tracker at different points after the ack.

A resumed write registers its hit vector at the edge at which the free
choices are registered. On the tracker of f376e4f a choice that the vector
points to is refused at the decision, and the new write of that rank waits
even though another choice is confirmed. Its stop request drops, so it leaves
8 cycles after its accept. With ``+max_errors=1000`` the run fails in 84 to 98
of its 235 trials (``+seed=1`` to ``+seed=10``), on at least 11 of the 12
ordered pairs, and in 20 to 27 of the 42 four-port trials. With seed 1 it
``+max_errors=1000`` it starts:

::

   queues 381 and 527: port 0 write of new queue 527 injected 8 cycles after its accept, expected 6
   ports pn--, trial 1: port 1 write of new queue 651 injected 8 cycles after its accept, expected 6
   ports pn--, trial 4: port 1 write of new queue 549 injected 8 cycles after its accept, expected 6

The tracker of 3094c6c gives the k-th write without a hit the k-th confirmed
choice, and there the run passes with ``+seed=1`` to ``+seed=10`` (25dba6d).
With a copy of the f376e4f tracker changed to that rule, the checks of the one
accept edge, of the paused queue's entry, of distinct new entries, of a new
entry apart from the paused ones and of the fill were each seen to fail once,
on a copy of the bench with its expected value changed.

On the tracker of 3094c6c the fill took 53 to 55 queues with eight of the
seeds 1 to 10 (52 with the other two), so a new queue sometimes took the zero
entry of a paused queue while an entry that was never given was free. That
tracker ranked the present choices last, never-given entries among them, so
with few never-given entries left the choices alternated between those and
zero entries. The tracker of 3ff4744 ranks a never-given present choice above
every zero entry, and the fill took 52 queues for its 52 entries.

``resume_next`` fills the tracker as ``resume_take`` does, with four more new
queues after the last entry has been given. Queue 718 (stop 2) is then written
once on port 2, and again one edge after port 3's write of new queue 1918
(stop 3) is accepted. In each later trial the paused queue is the last written
queue that still holds an entry, most often the previous trial's new queue,
and the new queue goes to one of the other stops. Before each trial the run checks that no write or ack is in
flight, that both stops have all 16 credits, that the new queue holds no entry
and that the paused queue's entry is at zero. A trial that finds any of these
false fails the run. The new queue takes the paused entry in some of the
trials, and the run also fails if that happens in fewer than one in eight of
the trials one edge apart. It takes about 6,700 cycles.

One edge apart, the paused write registers its hit vector at the edge at which
the new write's decision gives the paused entry away. On the tracker of
4f8aa0d that write then leaves 8 cycles after its accept. At 52 entries, with
``+max_errors=1000`` the run fails in 18 to 36 of its 73 trials one edge apart
(``+seed=1`` to ``+seed=20``), which are exactly those in which the new queue
took the paused entry, and in none of the trials two or three edges apart.
Queue 718 fails with 13 of the 20 seeds, and with the others its entry was not
taken. At 36 entries that tracker fails the run at its first trial (queues
1918 and 718, 8 cycles, seed 1). Each check of the preconditions, of the accept edges, of the kept
entry and of the share of taken entries was seen to fail once, on a copy of
the bench with its input or expected value changed.

``kept_entries`` checks the rule that another queue takes a zero entry only
when no entry that was never given is free for it (Urchin-DCA specification,
Tracker). It fills the tracker eight times, first after the start-up reset and
then after fabric resets of 2 to 12 cycles. New queues are written one at a
time on random ports, and after each of them, in 30% of the steps, a queue
written before is written again alone (one of the last four or any). Each
write is acknowledged before the next is sent. The next write is accepted 1 to
4 edges after the edge that samples that ack. In every second fill, 30% of the
steps write two to four new queues at one edge instead, on different ports and
each to a stop of its own, never more than there are never-given entries. Half
of these sets add a paused queue on the remaining port, to the remaining stop.
Until the last entry has been given, every new queue must take an entry that
no queue has held since the reset, and every paused queue must come back on
its own entry. A run takes about 13,500 cycles.

We ran it on a copy of the RTL with the tracker of 3094c6c in place of the
branch's own, built apart from the bench. It fails with every seed from 1 to
10, at its first error with 49 to 51 entries given, in the first fill for
eight of the seeds. With ``+max_errors=1000`` each seed gives 8 to 33 errors,
in 59 of the 80 fills. With seeds 6 and 7 two new queues at one edge both
took zero entries while five and six entries were never given. With seed 1 and
``+max_errors=1000`` it starts:

::

   fill 0, 49 of 52 entries given: new queue 1494 on port 3 took entry 0 of paused queue 1552
   fill 0, 50 of 52 entries given: new queue 51 on port 3 took entry 0 of paused queue 1494
   fill 0, 50 of 52 entries given: paused queue 1494 on port 3 came back on entry 48, not its own 0

With the tracker of 3ff4744 the run passes with ``+seed=1`` to ``+seed=60``.
The rule is checked only while entries that were never given remain. The run
does not check it once the tracker is full, where a new queue takes a zero
entry or reserves a victim, nor with two new queues for one stop at one edge,
nor against reservations. The latency of these writes is not checked.

``never_given`` checks the latency of new queues at the edge that takes the
last entries that were never given and at the edge after it, where only zero
entries are free. Each trial starts from a fabric reset of 2 to 12 cycles (the
first from the start-up reset) and writes new queues one at a time on random
ports, each acknowledged before the next, until one to four entries were never
given. As many new queues are then accepted at one edge and one to four more
at the next edge. Ports and stops are drawn at random, and the writes of one
edge go to different stops. The first trial writes queues 590 (stop 2) and 413
(stop 0) on ports 0 and 2 while two entries were never given, and queue 2004
(stop 2) on port 3 at the next edge. The other 16 trials take every pair of
the two counts once, in random order. A run takes about 23,500 cycles.

Before the writes each trial checks that no write or ack is in flight, that
every stop has its 16 credits, that exactly the drawn number of entries were
never given and that no new queue holds an entry. A trial that finds any of
these false fails the run, and so does one whose writes were not accepted at
two successive edges. Each write must be injected exactly 6 cycles after its
accept, the writes of the first edge on the entries never given, and every
write on an entry of its own. The checks of the credits, of the count of
entries never given, of a new queue without an entry, of the accept edges and
of the first edge's entries were each seen to fail once, on a copy of the
bench with its input or expected value changed.

On the tracker of 109f14c the run fails with every seed. With
``+max_errors=1000`` 38 to 42 of its 83 writes are late, in 15 of the 17
trials (``+seed=1`` to ``+seed=10``). Only the trials with one entry never
given and one or two writes at the next edge pass. A late write leaves 8
cycles after its accept, except at the next edge after four entries that were
never given, where most of the late writes leave after 10. With seed 1 it
starts:

::

   queues 590, 413 and 2004: port 3 write of new queue 2004 accepted at edge 1369 injected at edge 1377, 8 cycles, expected edge 1375
   trial 1, 3 never given, 4 at the next edge: port 0 write of new queue 1362 accepted at edge 2726 injected at edge 2734, 8 cycles, expected edge 2732
   trial 1, 3 never given, 4 at the next edge: port 1 write of new queue 553 accepted at edge 2726 injected at edge 2734, 8 cycles, expected edge 2732

The bench is built at 36 entries only (Limits), so the run does not reach the
larger tracker sizes.

Tolerances
----------

Some behaviour is left to the implementation, and the model accepts a range:

* A retrain may reach a port's replica at any time after its snoop, but the
  port never goes back to an older value, and every value is in place 400
  cycles after its snoop (100 in the ``learner`` run). Runs that hold the
  learner on purpose lift this bound.
* A slice-map write takes effect somewhere between the request and its answer.
* ``rpP_ready`` may be high or low with seven writes buffered, because it may
  count an accept that valid did not make.
* ``RETRAINS`` may count a changed word once or once per replica. The first
  read fixes which, and later reads must agree. While a word still waits for
  one replica, a count per replica stands at three for that word.
* The answer to a register write may carry the written data as sent or as
  stored.
* ``HIT_DROPS`` in the ``regmap`` counter test may lie anywhere between half
  the hits and all of them, and ``LEARN_WAITS`` anywhere up to the cycles
  since the fabric reset.

Running
-------

``make bench`` builds the bench once with Verilator and runs every line of
``tb/runs.txt``, four at a time, with ``+period_ns=0.74``. Logs are written to
``build/tb/logs``. ``+seed=N`` changes the random choices of a run,
``+max_errors=N`` lets it go on after the first error, and
``+watchdog_cycles=N`` moves the watchdog (200,000 cycles).

The 21 runs took 5.7 s together, 2.1 s of wall time with three jobs
(``tests/run_bench.sh`` on 1dd36d3), and ``learner`` passes with ``+seed=1`` to
``+seed=12`` (fc78541). The check of the edge at which ready rises was
seen to fail, by hand, on a copy of the sweep whose done rises one edge early
(``latency`` and ``fabric_reset``). Each check of the same-handle sequence in
``fabric_reset``, and of the pending replica and the ring-table write after a
snoop in ``learner``, was seen to fail once, on a copy of the bench with its
expected values changed.

On the RTL whose tracker checks the order on one entry in pairs (31acba0),
``three_ports`` fails for each of the three ports in its first part. The
second write with the entry's target is kept out by the old target's write,
which is itself kept out, and leaves two cycles after the first instead of
one. The bounds of the second part hold on that RTL as well. The old target's
write left within 12 cycles of its accept and no streaming write waited more
than 14. With the block's timing a count stays above zero for four cycles
after a commit, so a write that was kept out at zero wakes while the entry is
not zero, and the old target's write claims the drain in the next cycle. The
model check lets an ack arrive before its commit is counted, which is how it
found port 2 waiting past 60 cycles.
With the tracker that lets only the first passing write set the target
(f376e4f), ``three_ports`` passes with ``+seed=1`` to ``+seed=9``, with the
same longest waits.

The last three parts of ``migrate`` draw no queue that the run bound before,
since a bound queue goes to its trained stop and not to the stop that its
handle names. Each trial checks that the queue spending the old stop's credits
takes all 16 of them. ``migrate`` and ``allowed_first`` pass with ``+seed=1``
to ``+seed=40`` (dbf2135). On a copy of the tracker whose order on one entry
is round robin after the owner alone, without the writes allowed in the
previous cycle first, ``allowed_first`` fails in all 24 trials (``+seed=1`` to
``+seed=3``, ``+max_errors=100``), and ``migrate`` in the 8 trials of the pairs
(1, 0), (2, 1), (3, 1) and (3, 2).

We also ran ``migrate`` on copies of the tracker that invert one bit of the
owner written into one entry at a give or a retarget, with
``+verilator+seed+1``. Without its last part the run caught the change of bit 1
on entry 1 from zero and random start values (``+verilator+rand+reset+0`` and
``+2``) but not from ones (``+1``). It missed the change of bit 1 on 27 or 28
of the 36 entries, and of bit 0 on 33 or 34. With the last part it fails on every entry, for bit 0, bit 1 and both bits, from all
three start values (108 copies, 324 runs). For bit 1 on entry 1 with
``+verilator+rand+reset+1`` it reports:

::

   owner trial 2, queue 418 given by port 2 on entry 1: port 1 injected first at edge 25767, not port 3 (edge 25770), the first claim after owner 2

Proofs
------

Some changes that the mutation check draws alter no output, and no test can
catch them. We prove these with Yosys (``make formal``, files in
``tests/formal``).

* ``sweep_bit4`` compares the init sweep with a copy whose count takes its next
  value with bit 4 inverted in every cycle. The copy registers done from the
  top bit of its count, as the RTL does. Temporal induction (length 2) shows
  that both copies give the same active and done signals in every cycle, and
  that while the sweep is active the copy's row is the original row with
  bit 4 flipped on even rows. That map is its own inverse, so both sweeps
  write zero to all 256 rows in the same 256 cycles. Each SRAM cluster
  registers active and the row before its banks, so both write at the same
  edges (2 to 257 after the last edge of the reset). The row differs only in
  its order and on the address pins of idle banks after the sweep. Every bank
  write during the sweep has the sweep's address and zero data, and no bank is
  read for a port, the learner or the ring until done rises with the last
  write.
* ``tracker_claim`` shows by k-induction (SymbiYosys with z3, depth 2) that a
  reserved tracker entry always has its drain bit set, so the term
  ``~reserved[e]`` in ``open_claim`` changes nothing. The checks sit in a copy
  of the tracker that the make rule writes, and add invariants that make the
  claim inductive: one valid entry per handle, a held vector that is exactly
  the entry holding its stage-3 handle, one-hot choices, and no retarget,
  claim or reservation applied to a reserved entry. The environment is
  assumed to commit only allowed writes and to change a stage-3 handle only at
  a load. ``make formal`` runs it at 16 entries, the smallest legal size. On
  adba751 it passes, and the induction took 58 minutes beside other runs on
  the machine. It was not run at the block's 36 entries.

The mutation check on adba751 catches 26 of the 30 changes it draws and
proves one more equivalent itself. Two of the four survivors are the changes
proved above (``~reserved[e]`` in ``open_claim`` and bit 4 of the sweep's
count). The other two are not caught:

* Port 3's ``select_moving`` held at zero in ``held_changing``. A held entry
  that the last decision gave to another queue no longer counts as a hit, so
  the term matters only when the last decision reserved, as the victim, the
  entry that a waiting write hits. The victim choice takes an entry that a
  held vector points to only when every other eligible entry is drained or
  reserved. Four ports hold at most four reservations and four drain claims,
  far fewer than 36 entries, so we believe no run reaches the case. This is
  argued, not proved.
* A term of the count of two inverted in one group of a tier's high free
  pick (``group_total`` of ``tier_pick[0].u_high_pick``). No run of the
  sign-off's list was found that catches it.

``make -C tests/formal cases`` runs each proof on a bad input and passes only
if the proof fails: ``sweep_bit4`` with bit 5 inverted in place of bit 4 and
with the copy's done one edge early, and ``tracker_claim`` with the drain bit
no longer set when an entry is reserved. ``make formal`` and the cases run
outside CI, as the Murphi models do.

Limits
------

* Scan is not exercised: ``scan_en`` stays low and ``scan_out`` is not read.
* Only a sample of the 2,048 ring-table entries is read back.
* The counters reach bit 14 at most (``regmap``). Their upper bits and the
  saturation at all ones are not reached.
* A pulse of ``rst_n`` that no rising edge of ``clk`` samples is not driven.
  The specification gives no shortest reset, and whether such a pulse resets
  the block depends on the synchronizer, so the bench has no single outcome
  to expect.
* The victim of a single reservation is not predicted, because the victim
  choice moves every cycle from a phase that the pins do not show. The order
  is checked relative to a first reservation instead. Entry 31 is held out of
  the preferred entries by a write of its queue that waits at its decision for
  a credit, and a second reservation k cycles after the first must take the
  entry k steps further on in the round robin over the other preferred
  entries. The fallback to an entry that a held hit vector points to is not
  checked.
* The bench is built at the block's 36 tracker entries only. The size is a
  constant of the model package and the block is instantiated with its
  default, so the other sizes that the specification allows (16 to 128) are
  not simulated.
* Exact round-robin order at a stop is checked only where two or four ports
  stream to it alone, not under mixed traffic.
* The model does not follow hits lost from a full hit queue, so the runs keep
  target-changing snoops sparse, and the ``learner`` run checks the drop count
  within one entry of the queue's depth.
