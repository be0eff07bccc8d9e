Order checks
============

The bench's ``migrate`` run failed with ``+seed=2`` and ``+seed=6`` in its
check that a write allowed in the previous cycle goes before a new write of
its queue, and for two of its six port pairs the check could not fail. We
found the cause of the first, added a run that shows the rule on every ordered
pair of ports, ran the three hazards of the Murphi pipeline model that had
not been run on the mended tracker, and gave the model a check of the same
order. The RTL and the layout are those of
f376e4f.

Failing seeds
-------------

Each trial spends the 16 credits of the old target's stop with writes of a
spender queue whose handle names that stop. The spender was drawn avoiding
only the handles of the trial itself. In seeds 2 and 6 it was the queue that
an earlier part of ``migrate`` had trained to core 76 (seed 2) or 75 (seed 6),
both behind stop 2, so the 16 writes went to stop 2 and stop 1 kept its
credits. The waiting port's write then left 6 cycles after its accept, before
the log started, and the check reported that it saw only one of the writes.

===================================  ==================  ==================
figure (bench log with tracing)      seed 2              seed 6
===================================  ==================  ==================
spender queue                        1326                1974
spender's writes at stops 0/1/2/3    0 / 0 / 16 / 0      0 / 0 / 16 / 0
waiting write accepted, injected     edges 23909, 23915  edges 23553, 23559
log started                          edge 23935          edge 23579
===================================  ==================  ==================

The waiting write carried the old target, so the learner's word had not
reached that port early, which the testbench notes had guessed. Fix (4f19c84):
the last two parts of ``migrate`` avoid every queue bound earlier in the run,
and each trial checks that the spender takes all 16 credits of its stop. With
only that check added, seeds 2 and 6 fail with "queue 1326 (1974) spent 0 of
the 16 credits of stop 1". With the fix, ``migrate`` passes with ``+seed=1``
to ``+seed=40``.

Pairs that cannot fail
----------------------

In ``migrate`` the third port gives the entry, and for the pairs (2, 0) and
(3, 0) round-robin order after that owner already puts the waiting port first.
The new run ``allowed_first`` (dbf2135) makes the port just before the late
one the owner, or the waiting port itself when the late port follows it, on
all twelve ordered pairs with both handle polarities (24 trials, about 9,300
cycles). It also checks that the waiting write is the only one left on its
port, that the two writes go to the old and the new target's stop, and that
both use the owner's entry.

The rule is the ``ahead`` term of the order on one entry in
``rtl/dca_tracker.v``. On a copy under ``build/`` in which ``ahead`` is
``before_port`` alone, without the writes allowed in the previous cycle first:

==================  =========================  ==========================
bench build         ``allowed_first``          ``migrate``
==================  =========================  ==========================
tracker copy        fails all 24 trials,       fails 8 trials, pairs
                    seeds 1 to 3               (1, 0), (2, 1), (3, 1),
                                               (3, 2)
f376e4f             passes, seeds 1 to 40      passes, seeds 1 to 40
==================  =========================  ==========================

``tests/run_bench.sh`` on dbf2135 passes all eighteen runs.

Model hazards
-------------

Three hazard runs of the pipeline model as of f376e4f (unchanged since), at 3
threads each (``make -f model/model.mk MODEL_BUILD=build/model_h3``):

=====================  ==============================  =====================
rule off               result                          states, time
=====================  ==============================  =====================
``OWNER_RULE``         a write starves at the          6,461,539, 2,079 s
                       decision (as it must)
``PRECEDENCE``         no error                        4,802,453, 1,460 s
``TAKE_POINTER``       no error                        4,632,654, 1,418 s
=====================  ==============================  =====================

With claims and the order on one entry rotating, port 1 no longer starves when
``PRECEDENCE`` is off, and the model checked waits, not which of two allowed
writes goes first. We added the invariant "a write allowed in the last cycle
goes first" (e5f30ae): a write allowed in the previous cycle whose own rule
passes keeps out every write of its queue with another target that was not.
It reads the cached decision and adds no state. ``TAKE_POINTER`` off finds
nothing within the slip bound, as the model-checking note expected;
``stalled_stop`` shows that fault at the ports.

With the invariant, at 2 threads each (two at once):

=========================  ====================================  ===================
run                        result                                states, time
=========================  ====================================  ===================
tracker_messages           pass                                  46,080, 0.26 s
tracker_pipeline_port0     pass                                  4,649,066, 1,932 s
tracker_pipeline_port1     pass                                  4,648,222, 1,932 s
tracker_claims             pass                                  496,238, 287 s
hazard_precedence          fails on the new invariant after      482, 0.04 s
                           three cycles (case 8)
hazard_owner               fails, port 1 starves                 6,661,104, 3,035 s
hazard_one_handle          fails, two tags in flight             79, 0.01 s
hazard_lag                 fails, entry given away in flight     252, 0.02 s
hazard_order_pairs         fails, starves                        503,855, 282 s
hazard_claim_owner         fails, starves                        1,061,372, 613 s
hazard_entry_order         fails, starves                        1,098,036, 594 s
hazard_reserve             fails, starves                        5,299,150, 2,149 s
=========================  ====================================  ===================

With every rule on, the invariant holds by the model's own order, which puts
writes allowed in the last cycle first. Its weight is that it fails with the
rule off. The rule's other half (no other port claims or reserves the entry of
an allowed write waiting for its request) has no invariant and shows only
through the wait counter.

Not run: the ``DRAIN_FIRST`` and ``VICTIM_PREFER`` runs, which are not in
``make model-hazards``.
