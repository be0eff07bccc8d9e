Urchin-DCA tracker model check
==============================

The tracker keeps a queue's writes in order while the queue migrates between
slices. A write with a new target waits until every earlier write of its queue
has been acknowledged, and the decision that lets a write commit reads state
that the previous cycle's commits and this cycle's acks have not yet reached.
We checked both the ordering rule and this pipeline in Murphi before writing
the tracker RTL. The two models are in ``model/`` and run with rumur outside
CI:

.. code-block:: sh

   make model            # every run of both models, fails on any error
   make model-hazards    # each hazard rule switched off, each run must fail

The generated C is compiled with ``gcc -O2 -mcx16`` and runs on 4 threads
(``MODEL_THREADS``). Outputs and traces go to ``build/model/``.

Message model
-------------

``model/tracker_messages.m`` follows one queue written from two root ports
while the learner moves it between two slices. It contains:

* the tracker entry of the queue (target, count, drain bit and owner), with
  the commit rules of the plan (Tracker) taken as atomic decisions, where a
  claim or a retarget makes the port the owner;
* two targets, each slice behind its own stop, with two credits per stop;
* the mesh from each stop to its slice, which delivers in order;
* acks that return to the tracker in any order, and credits that return to
  their stop;
* a learner that can change the queue's target at any step.

Each committed write carries a sequence number, and the slices must receive
the numbers in commit order. A message that the receiving state does not
expect is an error: an ack to an entry with nothing in flight, a credit
returned to a stop that already has all its credits, and a write injected into
a full stop. The invariants check that every write is counted until its ack,
that no write is lost or duplicated, that credits are conserved, and that
writes in flight share one slice. A rumur liveness property checks that from
every state each waiting write can still commit, which rules out deadlock.

The model leaves out allocation, more than one queue, the pipeline's timing
and resets. With the rule that a write may retarget the entry only at zero
removed, it fails in five steps (two writes of the queue in flight at two
slices), so the checks do bite.

Pipeline model
--------------

``model/tracker_pipeline.m`` fires one rule per clock cycle. Each rule takes
the environment's choices for that cycle and then applies one clock edge to
every table of the tracker. The environment chooses:

* for each port whose write is allowed and whose stop request is up, whether
  it wins its stop and commits;
* for each port whose stage 3 empties, whether a new write (queue, target)
  loads, with its hit vector searched against the entries and corrected for
  an entry given at the same edge;
* the acks of the cycle, at most one per entry.

The state is what the RTL registers: per entry ``valid``, ``qh``, ``target``,
the registered count, ``drain``, ``reserved`` and ``owner``. Per port it holds
the write at the decision, its held hit vector, its stop request and whether
that request is up for the first time after an allowed take, and the last
decision: what the port's commit or wait does at the next edge (count, a
retarget, a take of a free or of its reserved entry, a drain claim or a
reservation), with its entry and, for takes and retargets, its queue and
target. The entries apply the last decision at each edge, one edge after it
was made, and the commits not yet counted are those of the last decision. One
free choice per port and the victim choice are registered a cycle ahead,
together with the take pointer and the port that reserved last. The free
choices are the entries never given, in index order, and then the zero entries
in round robin after the last choice. Both groups are first taken from the
entries that the decision at that edge cannot take, and the first n present
choices come last, where n counts the writes loaded at that edge or woken by a
take. The RTL also counts a write woken by rule 1 or 2, which only moves
entries later in the order. A valid entry always has an owner. The decision is
a function of this state alone, as in the RTL, and the model caches it in the
state with the environment's feasible grants, loads and acks (which adds no
states). Ghost state records the writes in flight of each entry with their
queue and target.

Writes of one queue with different targets are ordered as the plan states.
The first write in order whose own rule passes sets the entry's target for the
cycle, and the writes behind it with another target wait. The order is a
write allowed in the last cycle first, and then round robin after the entry's
owner.

Writes that hit no entry are ranked in take order. Every such write counts for
the writes behind it, also one that takes its own reservation by rule 4, as
the RTL ranks them (``take_rank``). Until commit 8f9042c the model left such
a write out of the ranking. The confirmed free choices are taken in
choice order, so the k-th write in the ranking takes the k-th confirmed choice,
and rule 3 passes when more choices are confirmed than writes rank ahead of
it (case 11). A write without a reservation wants the victim when no
confirmed choice is left for its rank, as the RTL does. Wanting it only when
no choice is registered at the rank, confirmed or not, starves a write (case
12), and that condition is the hazard ``RESERVE_CONFIRMED``.

A held hit vector can point to an entry that the last decision gives to
another queue. This happens when the vector is loaded at the edge that
registers the give, for example when a port takes a paused queue's zero entry
for a new queue and a write of the paused queue enters stage 3 at that edge.
The decision counts such a bit as no hit (``GIVEN_MISS``), so the write is
ranked with the writes that hit no entry and takes a confirmed choice, uses
its reservation or reserves as they do. A retarget, claim or reservation of
the hit entry by the last decision still makes the write wait one cycle.
Waiting for a given entry as well would cost the write its stop request, and
it would commit two cycles late while other free entries are confirmed.

The model follows the RTL's rules for the lag of one edge (the plan, Tracker):
the waits and the commit by rule 1 into a given or retargeted entry, the
entries left out of the free and victim choices, the pending reservation, and
the order and protection of a write that has just become allowed. The RTL
finds some of these by handle where the model compares entries, which is the
same while one entry holds a handle. A lockstep simulation of the RTL against
a plain transcription of the model's rules showed no difference in the tracker
unit test's traffic at 16, 48 and 96 entries. That was done for the rules
with one take per cycle and has not been repeated for the present rules.

.. list-table:: Sizes
   :header-rows: 1

   * - item
     - model
     - claim run
     - block
   * - ports
     - 2
     - 3
     - 4
   * - entries
     - 2
     - 1
     - 16 to 128 (64 by default)
   * - queues, targets
     - 3, 2 (symmetric)
     - 1, 3 (symmetric)
     - 2,048, 512
   * - count
     - 0 to 4, near its maximum at 1
     - 0 to 6, near its maximum at 1
     - 0 to 1,023, near its maximum at 1,016
   * - acks per entry per cycle
     - 1
     - 1
     - 4
   * - an ack at least every
     - second cycle
     - cycle
     - (no bound)
   * - wait bound
     - 60 cycles
     - 60 cycles
     - none

Near the maximum is derived the same way at both sizes (the count's maximum
less twice the port count, plus one), so the model exercises the margin for
uncounted commits as the block does.

At every commit the model checks that the write does not pass an earlier
write of its queue to another target, that it does not commit into another
queue's entry, that an entry is given away only with nothing in flight, that
one queue is never in flight under two tags and that one tag never carries two
queues. Its invariants are:

* at most one valid entry per handle, an entry is given only to a handle
  that has none, and two entries given in one cycle go to two handles;
* every held hit vector equals a fresh search of the registered entries;
* each count plus its uncounted commits equals the writes in flight;
* the writes in flight of an entry belong to its queue, or to the queue that
  the last decision gave it to;
* at most one reservation per port, a port reserves only without one, and a
  reserved entry has its drain set;
* a write that was allowed in the last cycle and whose own rule passes keeps
  out every write of its queue with another target that was not allowed in
  the last cycle;
* a write whose queue holds no entry once the last decision is applied (the
  queue had no entry or the last decision gives its entry to another queue,
  and the last decision gives the queue none), which has no zero reservation
  and is the first such write of its handle in take order, is allowed whenever
  more registered choices are still free than such writes rank ahead of it.
  The condition is read from the entries and the last decision, not from the
  hit vectors, and the free choices are counted by entry, apart from the
  rule's own choice order.

Starvation is checked with a counter of the cycles that the write at one
port's decision has waited. The counter may not pass 60. The environment is
held to two fairness bounds, without which no wait is bounded: an allowed
write with its stop request up loses its stop at most once, and an entry with
writes in flight gets an ack at least every second cycle. A write that has
just become allowed has no request yet, so that cycle is not a lost stop.
Counting both ports at once made the state space too large for five minutes,
so ``make model`` runs the pipeline model once for each port. With counts of 0
to 5 even the run without wait counters went past five minutes, so the count
was cut to 0 to 4.

Two ports cannot show the order of drain claims, because after the owner's
commit only one other port is left to claim. ``make model`` therefore also
runs the pipeline model at a second size, the claim run
(``tracker_claims``): three ports write one queue through one entry while the
learner moves it over three targets, and port 2's waits are counted. Three
targets are needed so that a lower port can move the entry to a target other
than port 2's. The model names two load slots in its cycle rules, so the claim
run appends ``model/tracker_three_ports.m`` for cycles in which all three
ports load. With an ack only every second cycle, port 2 reached the bound of
60 in a trace made mostly of drains from the near-maximum count (five
uncounted writes, one ack in two cycles). We did not find out whether that
wait is bounded, and the claim run acks every cycle instead.

The model leaves out:

* more than two ports, except in the claim run, which has one entry and one
  queue, so takes and reservations are checked only between two ports;
* the stop rule of the crossbar, so both ports may commit in one cycle even
  with one target (a superset of what the crossbar allows), and its round
  robin, which the grant choice and the slip bound stand in for;
* resets and stray acks;
* acks later than the fairness bound, and waits of more than 40 cycles that
  such acks would cause;
* entry counts above two, so round robin over many entries is not covered.

Results
-------

The figures below come from the present models.

.. list-table:: Runs of ``make model``
   :header-rows: 1

   * - model
     - states
     - rules fired
     - time
     - result
   * - messages
     - 46,080
     - 211,968
     - 0.2 s
     - no error
   * - pipeline, waits of port 0
     - 4,502,542
     - 56,635,498
     - 1,587 s
     - no error
   * - pipeline, waits of port 1
     - 4,502,636
     - 56,638,142
     - 1,588 s
     - no error
   * - claim run, waits of port 2
     - 496,238
     - 5,118,914
     - 369 s
     - no error

The runs use 4 threads on a machine shared with other jobs. The times above
are of the four runs at once, while the port runs of the last model took 1,023
and 1,034 s one run at a time. Ranking the choices that the decision may take
last added about 119,000 states to each port run, which had 4,383,410 and
4,383,220 states before, and left the other runs as they were. The message
model grew from 28,800 states because a valid entry now always has an owner.
The pipeline runs are about three times larger than with one take per cycle
(1,298,005 and 1,522,179 states). Their state holds the owner of every valid
entry, a second free choice, a take pointer that moves on every allowed take
and the port that reserved last. With a rule for every load slot and the
environment's choices checked in each guard, the port 0 run explored about
2,500 states a second. One rule for each number of loading ports and the
cached feasible grants, loads and acks raised that to about 4,500. The port
runs take about 17 minutes each, past the five minutes that we allowed, and
``make model`` takes about 38 minutes.

Before these rules (commit 943ba26) the port runs had 4,649,066 and 4,648,222
states. The claim run has one entry and one queue, so only its first take
uses a free choice, and its state count did not change. With the RTL's
reservation condition (commit 4fe124a) both port runs failed (case 12), port 0
after 8,712,268 states in 1,909 s and port 1 after 8,818,689 states in
1,946 s.

Every hazard run of ``make model-hazards`` fails as it must:

.. list-table:: Runs with one rule switched off
   :header-rows: 1

   * - rule off (switch)
     - size
     - result
   * - victim reservation (``RESERVE``)
     - model
     - a write of a new queue starves, case 1 (5,329,725 states, 1,201 s)
   * - drain owner (``OWNER_RULE``)
     - model, port 1
     - port 1 starves at the decision, case 2 (6,160,049 states, 1,566 s)
   * - one take per handle (``ONE_HANDLE``)
     - model
     - two writes of a new queue take two entries and commit to two targets
       after two cycles, case 3 (82 states, 0.01 s)
   * - the waits after a registered change (``LAG_GUARD``)
     - model
     - entry given away with writes in flight after three cycles (466
       states, 0.02 s)
   * - order and protection of a newly allowed write (``PRECEDENCE``)
     - model, port 1
     - a new write keeps out the write of its queue allowed in the last cycle
       after three cycles, case 8 (170 states, 0.02 s)
   * - claim owner in round robin (``CLAIM_ROTATE``)
     - claim run
     - port 2 starves, case 9 (985,773 states, 320 s)
   * - order on one entry in round robin (``ORDER_ROTATE``)
     - claim run
     - port 2 starves behind port 0 alone, which retargets the entry at every
       zero and goes first as the lower port (635,399 states, 187 s)
   * - the first write that passes sets the target (``ORDER_LEAD``)
     - claim run
     - port 2 starves, case 10 (505,413 states, 152 s)
   * - confirmed choices in order (``CHOICE_COMPACT``)
     - model, 2 queues, 1 target
     - a new queue's write at rank 0 is refused with choice 1 confirmed after
       two cycles, case 11 (9 states, 0.00 s, and 12 states at the model
       size)
   * - reservation when no confirmed choice is left (``RESERVE_CONFIRMED``)
     - model
     - port 0's write of a new queue starves, case 12 (8,720,835 states,
       1,996 s)
   * - given entry counts as no hit (``GIVEN_MISS``)
     - model
     - a write whose entry is given away at the edge that loads its vector
       is refused with a free choice confirmed, after five cycles (123,632
       states, 5 s)
   * - drain claim wins over a reservation (``DRAIN_FIRST``)
     - model
     - passed before the decision was registered, not run again
   * - victim preference (``VICTIM_PREFER``)
     - model
     - passed before the decision was registered, not run again
   * - take order (``TAKE_POINTER``)
     - model
     - no error (4,424,664 states, 1,037 s), see below

The failing runs stop at the first error found by 4 threads, so their state
counts change from run to run, and ``make model-hazards`` takes about an hour
and a half. The choice order needs two ports and two entries, so that two free
choices are registered, and its hazard runs at two queues and one target, the
smallest size that shows it. In its trace port 0 takes choice 0 for a new
queue, and the write that loads at the same edge finds choice 0 held by that
take.

In the trace of ``GIVEN_MISS`` port 0 takes entry 0, the zero entry of a
paused queue, for a new queue and loads a write of the paused queue at the
same edge. At that write's decision entry 1, the zero entry of another queue,
is confirmed as choice 0, but the write still points to entry 0 and waits.
The invariant on writes whose queue has no entry fails there.

With ``PRECEDENCE`` off, no wait at this size reaches the bound. The claim
owner and the order on one entry rotate after the last owner, so the write
that became allowed gets its turn within the bound without the rule. The
invariant on writes allowed in the last cycle shows what the rule still
decides. In the trace ports 0 and 1 load writes of a new queue Q to X and
to Y, and port 0 takes the entry. Its second write of Q to X is allowed into
the entry just given to Q and loses its stop, and in that cycle the first
write is acknowledged. At the next decision the entry is zero, port 1 comes
first after the owner (port 0) and may retarget the entry, and port 0 is kept
out. The bench run ``allowed_first`` checks the
same order at the ports, on every ordered pair of ports. The rule's other
half, that no other port claims or reserves the entry of an allowed write
waiting for its request, has no invariant of its own and shows only through
the wait counter.

With ``TAKE_POINTER`` off, newly requesting writes are not put first and the
take pointer moves only on a committed take. The take can then be held by a
port whose stop has no credits, which the slip bound rules out: an allowed
write with its request up commits within two cycles, and its commit moves the
pointer past it. The run finds no error, as that bound predicts, and is not in
``make model-hazards``. Showing the fault needs a stop without credits for
longer than the bound and a port whose queues the watched port never writes
(so that its held drains and reservations do not block the watched port for
their own reasons). The bench run ``stalled_stop`` shows it at the ports.

What we decided
---------------

* An ack may arrive in any cycle after its commit, even before the count
  includes the commit. The block cannot do this, but the model stays a
  superset, and the count rule holds either way.
* The free and victim choices are modelled as registered pointers, the way
  the RTL builds them. The decision cycle has no room for a 96-entry priority
  encoder, and the lag of the registered choices caused two of the cases
  below, so leaving them out would have hidden those cases.
* rumur's liveness property cannot show starvation, because it only asks
  whether a good state is still reachable, and a fair scheduler can always
  reach it. In the pipeline model its final pass also proved only about 700
  constraints a second with 350,000 left. We check starvation with the wait
  counter and the two fairness bounds instead.
* Queues and targets are scalarsets, so rumur folds states that differ only
  by their names. Idle fields (the handle of an invalid entry, the owner of an
  entry with no drain, the write of an empty stage, the entry, queue and
  target of a last decision that does not use them) are undefined so that they
  do not split states.
* The decision is registered and every entry change acts one edge later, like
  the counts, so that the commit reaches no per-entry logic. Drain claims and
  reservations are registered the same way, although they do not depend on
  the commit, so that all changes of an entry act at one edge in one order.
* After a give or a retarget, a write of the same queue with the same target
  commits by rule 1 at once instead of waiting. Waiting cost two cycles (the
  wait and the missing stop request), which broke the six-cycle latency for
  the second write of a new queue in the top-level testbench, and an
  ambiguous target there then failed the workload run.
* The claim run is the smallest size that we found to show case 9. It needs
  three ports, so that two can claim against port 2, and three targets, so
  that a lower port can move the entry to a target other than port 2's. With
  one entry and one queue no take or reservation happens after the first, so
  the run stays at half a million states and two and a half minutes.
* The take order, the reserving port, the claim owner and the order on one
  entry all rotate. The claim owner and the order on one entry by fixed port
  priority each starved port 2 in the claim run.
* A retargeted entry stays a possible victim. Leaving it out starved a write
  (case 7), and a reservation and a retarget of one entry already combine
  correctly, as they did before.

Cases found
-----------

Each case is written as a scenario at the block's ports that the top-level
testbench can reproduce. The tracker's unit test (``tests/unit/tracker``)
replays cases 1 and 2 as directed tests. Its random runs fail when the rule of
case 3 is removed, and pass when either change of case 4 is removed.

1. **Full tracker without a victim** (the plan's hazard, checked with
   reservation switched off). Port 1 alternates writes of queues A and B to
   one target, each acknowledged a cycle or two after injection, and port 0
   holds one write of a new queue C. Each entry either has a commit not yet
   counted or is the entry that port 1's waiting write points to, so no entry
   is ever free and C waits for as long as port 1 runs. With the reservation
   rule, C reserves a victim within a cycle of finding no free entry and takes
   it when it drains.

   At the ports: ports 1 to 3 stream writes over exactly ``TRACKER_ENTRIES``
   queues, each queue with a fixed target, and the mesh returns each ack 30 to
   40 cycles after injection. After 60 cycles port 0 sends writes to 30 new
   queues. Each must be injected within about 150 cycles. The unit test sees at
   most 30 cycles at 16 and at 96 entries, and 1,455 cycles (until the streams
   stop) with the reservation removed.

2. **Fixed port priority at zero** (the plan's hazard, checked with the owner
   rule switched off). Port 0 streams queue Q to target X, and port 1 sends one
   write of Q to target Y, which sets the drain bit. When the count reaches
   zero both ports are allowed, port 0 is lower and commits to X again, and
   port 1 waits for the next drain. This repeats without bound. With the owner
   rule only port 1 may commit at zero.

   At the ports: port 0 sends 300 writes of Q to X back to back. Twenty cycles
   later port 1 sends one write of Q to Y. Port 1's write must be injected
   within one ack round trip and a few cycles, and every later write of Q from
   port 0 must go to Y's stop after it.

3. **Two new entries for one queue in one cycle** (the plan as first written).
   Rule 3 was limited to one allocation a cycle, but rule 4 was not. Port 0's
   write of new queue C finds no free entry and reserves entry 0, held by
   queue A. One cycle later entry 1 comes free, and port 1 loads a write of C.
   In the cycle in which entry 0 reaches zero and the free choice names entry
   1, port 0 takes entry 0 by rule 4 and port 1 takes entry 1 by rule 3, both
   for C. The invariant of one entry per handle fails, and a later migration
   of C could pass a write under the other tag. **Rule change:** of the writes
   of one handle that could take an entry in a cycle, only the first in take
   order takes one. With one free choice per port the same fault needs no
   reservation, and two writes of a new queue that load in one cycle take both
   free choices two cycles later.

   At the ports: fill the tracker with acks held, send a write of a new queue
   C on port 0 and let it reserve, then return the acks of the victim's queue
   and of one other queue in the same cycle while port 1 sends a write of C.
   Both writes of C must carry one tag.

4. **Drain claim lost to a reservation in the same cycle.** Port 0 commits
   queue Q to target X. In the next cycle port 1's waiting write of Q to Y
   claims the drain of Q's entry, and in the same cycle port 0's write of a
   new queue finds no confirmed free entry and reserves that entry as its
   victim. The reservation overwrote the drain owner. A cycle later port 0 took
   a free entry, withdrew its reservation, and the withdrawal cleared the drain
   that port 1 was waiting for. Port 0 can repeat this with Q and new queues,
   and port 1 waited past the bound. **Rule change:** a drain claim wins over a
   reservation of the same entry in the same cycle, and the victim choice
   prefers an entry that no held hit vector points to. The model passes with
   either change alone (we ran each one switched off). We keep both because
   each costs a few gates.

5. **Victim excluded when pointed to** (a rule we tried and dropped). We first
   required that no held hit vector point to the victim when the reservation
   is made. The victim choice is registered a cycle ahead, so a port that
   alternates writes of A and B points at whichever entry the choice named a
   cycle earlier, and the choice is never confirmed. Port 1's write of new
   queue C then waited without bound while port 0 alternated A and B at full
   rate. The plan therefore only prefers such an entry when making the choice,
   and confirms it on valid, drain and reserved alone.

6. **A waiting write loses its entry.** Without the preference, another port's
   victim could be the entry that a waiting write points to (for example one
   near its maximum count). That write then had to reserve in turn, and the
   wait grew past 20 cycles in the scaled model. It stays bounded, and the
   preference avoids it whenever an entry exists that no write points to.

7. **Victim confirmation without retargeted entries** (a rule we tried and
   dropped). The first registered version left every entry with a registered
   change out of the victim confirmation. Port 1 alternated writes of two
   queues A and B whose targets changed each time, so every write retargeted
   its entry at zero, and the ack came within a cycle. Each cycle one of the
   two entries had a registered retarget, and the victim choice, registered a
   cycle earlier, named that entry. Port 0's write of a new queue C never saw
   a free entry or a confirmed victim and waited past 40 cycles. Only given,
   claimed and reserved entries are now left out.

   At the ports: fill the tracker, then stream from ports 1 to 3 writes of a
   few queues whose affinity entries the learner moves on every few writes,
   with the mesh returning each ack within a few cycles, while port 0 sends
   writes of new queues. Each must be injected within about 150 cycles.

8. **A write that has just become allowed loses its turn.** With registered
   stop requests, a write that becomes allowed has no request in that cycle
   and commits one cycle later at the earliest. Port 1 held a write of queue Q
   to target Y. Whenever it became allowed, port 0 loaded a new write of Q to
   the other target in the next cycle, which went first by port order or
   claimed the drain first, and port 1 lost the cycle in which it had its
   request. The lost cycle is not a lost stop, so the fairness bound never
   applied, and port 1 waited past 40 cycles without end. **Rule change:**
   of two allowed writes of one queue with different targets, one allowed in
   the previous cycle goes first, and no other port claims or reserves the
   entry of a write that is allowed and waits for its request. With this the
   wait is bounded, but it passes 40 cycles (the model passes at 60), because
   each window of a waiting write now costs a cycle more.

   At the ports: port 0 sends writes of one queue Q whose affinity entry the
   learner moves between two slices behind different stops on every write,
   with the mesh returning acks within a cycle or two, while port 1 sends one
   write of Q. Port 1's write must be injected within about 100 cycles.

9. **Drain claims that always go to the lower port.** Ports 0 and 1 write
   queue Q while the learner moves it over three targets, and port 2 holds one
   write of Q to a third target. After each owner's commit the lower ports'
   next writes already carry a newer target, and they claim the drain in the
   same cycle as port 2. The lowest claimer became the owner, so port 2 never
   owned the drain, and it waited past 60 cycles. **Rule change:** of several
   claimers in one cycle, the first in round-robin order after the entry's
   owner becomes the owner, and a give or a retarget makes the committing port
   the owner. The claim run fails this way with the old rule.

   At the ports: port 3 sends one write of Q while Q's affinity entry names
   slice C. The learner then moves Q between slices A and B, behind other
   stops, every few writes, while ports 0, 1 and 2 send writes of Q back to
   back and the mesh returns each ack within a cycle or two. Port 3's write
   must be injected within about 100 cycles.

10. **A write kept out by the order keeps out the writes behind it.** Ports 0
    and 1 alternate writes of Q to the entry's target, each acknowledged in
    the next cycle, and port 2 holds a write of Q to another target. When the
    entry is zero, port 2 may retarget it, but the write that was allowed in
    the last cycle goes first. The order was checked in pairs, so port 2,
    although kept out itself, still kept out the other port's new write to
    the entry's target. That write became allowed one cycle later, without
    its stop request, when the entry was no longer zero, and in that cycle
    port 2 may not claim the drain (case 8). Port 2 waited past 60 cycles.
    **Fix:** the first write in order whose own rule passes sets the entry's
    target, as the plan states, and only the writes with another target
    wait. The RTL's order check (``order_ok``) now finds the leading write
    of each queue first and keeps out only the writes whose target differs
    from the leader's.

    At the ports (bench ``three_ports``), the pairwise check delays the
    write with the entry's target by two cycles, and the other port's write
    still leaves within 12 cycles of its accept. The starvation needs an ack
    that arrives before its commit is counted, which the model allows and the
    block cannot do, since a count stays above zero for four cycles after a
    commit.

11. **A free choice that is not confirmed holds up the next one.** The write
    at rank k used choice k and no other. Port 0 took free choice 0 (entry 0)
    for a new queue A, and the choices registered at the same edge named
    entry 0 again, because the decision may take a present choice. At that
    edge port 0 loaded a write of a new queue B, at rank 0. Choice 0 was not
    confirmed, since the last decision holds its entry, and B's write waited
    although choice 1 (entry 1) was confirmed and unused. A paused queue's
    write whose hit vector loads at the edge at which the choices are
    registered, and points at choice 0, holds up a new queue's write at rank
    0 on another port in the same way, and that write leaves two cycles late.
    **Rule change:** the confirmed choices are taken in choice order, and the
    k-th write that hits no entry in take order takes the k-th confirmed
    choice. With the old mapping (``CHOICE_COMPACT`` off) the model fails the
    invariant on writes that hit no entry after two cycles.

    At the ports: fill the tracker so that its free entries at the low end
    are zero entries of paused queues. In one cycle, port 1 sends a write of
    the queue that holds the lowest of them and port 0 a write of a new
    queue. The new queue's write must take another free entry at once and
    not wait two cycles for the next choices.

12. **A registered choice that is never confirmed holds off the
    reservation.** Entries 0 and 1 hold queues A and B, and port 0 holds a
    write of a new queue C. Port 1 writes A and B in turn, one write every
    second cycle, each committed by rule 1 and acknowledged in the next
    cycle. The entry that port 1 does not point to is free and stays
    registered as choice 0 for two cycles. In the first, port 0's request is
    down, and its write is allowed but cannot commit. At the start of the
    second, port 1 loads its next write onto that entry, so when port 0's
    request is up choice 0 is not confirmed and the write is refused. With
    a registered choice 0 meaning no victim, port 0 neither takes nor
    reserves, and it waited past 60 cycles (``RESERVE_CONFIRMED`` off). When
    a refused choice counts as none, port 0 reserves the victim in a refused
    cycle, and the port runs pass. The trace needs an
    ack in the cycle after its commit, which the block cannot do (case 10),
    and we have not checked whether the block shows the wait with more queues
    and acks four cycles late.

    At the ports: fill the tracker with queues whose acks are held, except
    for a few queues that port 1 writes in turn with acks returned as early
    as the mesh allows, and send one write of a new queue on port 0. It must
    be injected within about 150 cycles.

Changes to the plan
-------------------

The Tracker section of the plan changed as follows:

* the free and victim choices are registered a cycle ahead and confirmed at
  the decision, with the victim choice preferring entries that no held hit
  vector points to (cases 5 and 6);
* of the writes of one handle, only the first in take order takes an entry
  in a cycle (case 3);
* at most one port reserves in a cycle, and a drain claim wins over a
  reservation of the same entry (case 4);
* several claimers of one entry in a cycle resolve in round-robin order after
  the entry's owner, and gives and retargets set the owner (case 9);
* a hit vector registered at an edge includes the entry given at that edge;
* acks to one entry in one cycle are taken in ack port order, and an ack with
  a tag outside the tracker is a stray ack;
* the decision is registered and the entries take it one edge later, with
  the rules for the next decision listed in the plan (Tracker);
* stop requests are registers, set at load and then following the last
  cycle's allow;
* a write allowed in the previous cycle goes first in port order and keeps its
  entry free of other ports' claims and reservations until its request is up
  (case 8);
* the k-th write that hits no entry takes the k-th confirmed free choice, and
  a write reserves when no confirmed choice is left for its rank (cases 11
  and 12).
