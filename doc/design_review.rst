Design review
=============

The plan was reviewed against the requirements before design work began, and
the cases of a second reading were added later. Each row gives the failing
case, its severity, what the design does about it, and the test or run in this
repository that covers it. Bench runs are named by their ``+test`` argument
(the testbench document lists them); runs/ holds the layout runs.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - A disabled queue took its target from each line's home hash, so every
       write of the queue had a different target and waited for the previous
       ack.
     - serious
     - A disabled entry has one target, ``{1, 0, qhash(qh)}``.
     - bench ``disabled``: one disabled queue at one write per cycle
   * - 2
     - The kit's SRAM model ORs a write into the old word, so the sweep leaves
       X and retraining can't clear bits.
     - serious
     - Our own SRAM model, in which a write replaces the word, is used in every
       simulation.
     - bench ``learner``: current core 5 then 6 gives 6; gate-level runs from
       random starts
   * - 3
     - An entry with count zero was given to a new queue while a held write
       still pointed to it.
     - serious
     - No entry is allocated while a held hit vector points to it, and held
       vectors follow every allocation.
     - pipeline model; bench ``paused``
   * - 4
     - A write refused by the tracker still won its stop and idled it.
     - serious
     - A refused write makes no stop request.
     - bench ``migrate``: migration on one port, full-rate stream on another
       to the same stop
   * - 5
     - A forced learner hold after 64 busy cycles cost a port 1.5% of its rate.
     - serious
     - No hold. A repeated handle reuses the held entry and leaves the bank
       idle, and the learner waits for idle banks.
     - bench ``workload`` (throughput figure with retraining)
   * - 6
     - A stall left the next write's SRAM word only on the macro output, which
       a learner access or an idle cycle then lost.
     - serious
     - Nothing before the decision stalls. Every write reads its bank at
       edge 1 and registers the entry at edge 2; writes behind a held decision
       wait in a seven-place decision queue with their targets.
     - bench ``credits``: stop credit withheld while the learner updates the
       stalled port's bank
   * - 7
     - Ready and valid cleared at the reset edge, so a transfer completed into
       reset logic, and a pre-reset ack underflowed a count.
     - serious
     - Ready and valid clear one edge early; an ack to a zero count is ignored
       and counted; pre-reset acks are not returned.
     - bench ``fabric_reset``
   * - 8
     - A synchronized ring reset kept the node in reset two cycles after
       release, so a packet was lost.
     - serious
     - ``rr_rst_n`` is synchronous to ``rr_clk``; only its copy into ``clk`` is
       synchronized.
     - bench ``ring_reset``
   * - 9
     - With replicas briefly apart, one port's old-target stream kept the count
       up while another port waited.
     - serious
     - The drain bit holds back old-target writes once a new target waits.
     - bench ``migrate``: one queue on two ports moved by the learner
   * - 10
     - At the quarter cuts both macro rows overlapped four crossbar buses.
     - serious
     - The stop selects sit in the centre column and the ring-table clusters
       at the strip's ends.
     - first global route: nets and overflow at each cut (run records, cells
       out of the SRAM rows and fifty-two entries); the cuts carry 3,300 to
       4,600 nets and the route does not converge (open)
   * - 11
     - Decision and count update in one cycle was about 23 levels, 25 ps over.
     - serious
     - The commit is registered and the counts update at the next edge from
       registered flags.
     - placed timing at SS (runs/)
   * - 12
     - Gated payload buffers against ungated port registers gave about 90 ps
       of skew at the ports.
     - serious
     - Balanced tree below each tap; port skew checked after the tree.
     - port skew check behind the tree, in CI: +22.8 ps at SS at 16a60f3
       (limit 37 ps, placement parasitics); sign-off clocks on the routed
       layout of 16a60f3: +95.8 ps (open)
   * - 13
     - The outline was sized from the post-repair area, giving 51% starting
       utilization.
     - serious
     - The outline comes from the synthesized area at 56%.
     - floorplan check in CI
   * - 14
     - A placed slack of -37 ps left nothing for the kit update.
     - moderate
     - The kit patch is run on the first routed database to measure the cost.
     - patched-kit timing run (runs/)
   * - 15
     - A buffer clock gate enabled by ``rpP_valid`` missed the input budget.
     - moderate
     - Buffer entries are gated from registered state only.
     - placed timing of the root-port inputs (runs/)

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - A
     - With the tracker full and every count kept above zero by three busy
       ports, a write to a new queue waited as long as they stayed busy.
     - serious
     - A missing write reserves a victim entry, which drains and is then given
       to it.
     - pipeline model with three queues on two entries; bench ``full``
   * - B
     - Fixed port priority let the lower port take the entry each time the
       count reached zero, so the port whose wait set the drain bit starved.
     - serious
     - The port that set the drain bit owns the first commit at zero; waiting
       ports take turns.
     - pipeline model (bounded wait); bench ``migrate``
   * - C
     - A disabled queue sent each line to its home slice under one target code,
       so a completion could overtake its data at another slice.
     - serious
     - A disabled queue's slice is the hash of its handle, tracked as its
       target.
     - bench ``disabled``

Rate and turns
--------------

The tracker rules were read again against the rate and latency requirements
and against bounded waits with the learner moving a queue.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - With more handles rotating than entries, or a pause between a queue's
       writes, every write needed a new entry, and one take per cycle held the
       block at 0.5 to 2 writes per cycle.
     - serious
     - Never-given entries go first, and every port can take an entry in a
       cycle from four free choices.
     - bench ``rotation``, ``workload``
   * - R2
     - Four new queues at one edge, each to its own stop, left after 6, 8, 10
       and 12 cycles.
     - serious
     - As R1.
     - bench ``new_queues``
   * - R3
     - A port whose stop had no credits won the take in every cycle and never
       committed, so no other port's new queue left.
     - serious
     - The take order moves past a port allowed a take with its stop request
       up, committed or not.
     - bench ``stalled_stop``; pipeline model
   * - R4
     - With three ports writing a queue that the learner keeps moving, the
       lowest claiming port always became the drain owner and a fourth port
       waited without bound.
     - serious
     - Claims, the order on one entry and victim reservations rotate after
       the last owner or reserver.
     - bench ``starved_port``; pipeline model (model-checking note)
   * - R5
     - Once every entry had been given, a paused queue written again at the
       edge of a new queue's write pointed its hit vector at the first free
       choice, which was refused, and the new queue left after 8 cycles
       although other choices were confirmed.
     - serious
     - The k-th write that hits no entry takes the k-th confirmed choice.
     - bench ``resume_take``; pipeline model (model-checking note)
   * - R6
     - With one to seven entries never given, the high end's free choices
       repeated the low end's and were dropped, so two or three choices were
       registered, and new queues at the next edge left after 8 to 10 cycles.
     - serious
     - Four distinct choices in tier order, the present choices that the
       decision may take ranked last. Open: a write loaded at the last edge
       that does not take its choice still marks it at risk, so a new queue
       can take a zero entry while that never-given entry is free, and the
       free pick is longer (a scratch timing of the synthesized netlist from
       decision_claim to free_choice: -289.1 ps against -239.8 ps).
     - bench ``never_given``; pipeline model (model-checking note)

Floorplan change
----------------

The change below alters the plan's floorplan after the first routed layouts,
and was held to the same questions: area and pin counts against the
floorplan, and the tracks at each cut.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - D
     - With each affinity cluster centred in its port's quarter and 10 um pin
       channels, the four clusters filled 428 of the strip's 468 um, so the
       centre column that every payload crosses had SRAMs below it but for a
       9.9 um gap. The cells filled 76% of the remaining rows, and detailed
       routing stopped after one pass with over 500,000 markers.
     - serious
     - Pin channels of 4 um, the clusters packed two against each short edge,
       leaving a 136 um centre column with no SRAM above or below it; output
       boxes 4 um deep, placement density 0.55.
     - floorplan check in CI (cluster spans, empty centre column); run
       centre-column (runs/)

Closure review
--------------

The routed layouts from 16a60f3 to 16ff8ce were read against the plan after
six layouts had missed routing, timing and the static drop. Findings 1, 2
and 9 change the architecture. Rows marked open are listed in the README.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - The placement does not follow the data flow: port 0's entries spread
       from 8 to 386 um (median 173 um) against pins at 3 to 118 um, and the
       eighth cuts carried 1,702 to 4,830 nets against about 1,300 and 2,550
       planned.
     - serious
     - Placement regions by unit, derived in the plan. Three trials put every
       unit on its path but missed the free placement's global route by 300
       to 500 ps with two orders of magnitude more overflow. Two more held
       only the tracker, whose own nets are a third of the busiest cut's
       load: the cut's load fell 16 to 17% and setup at the global route
       stayed within 33 ps of the free placement's, but hold at the global
       route broke (-48 and -56 ps) on the payload entries' scan hops; with a
       second hold round, the detailed route had 1.8 times the free
       placement's violations after seven rounds. Open.
     - ``make unit-spread``; ``make cut-nets``; runs unit-regions and tracker
       slab
   * - E2
     - The plan had no capacity figures. Counted on the supply grid, the
       stacks take 34% of the M4 and 56% of the M6 tracks at a cut in the
       rows, which the global router's resource table leaves in (0.4%).
     - serious
     - Wire plan in the plan (tracks less SRAMs and stacks, planned loads,
       shares). The grid's straps went to 12 um, which halves the stacks'
       pads but not the tracks that a straight wire across the strip loses.
       The centre cuts stay over the 60% aim. Open.
     - ``make cut-tracks``; run strap-pitch
   * - E3
     - Global routing is judged at the stock capacity, so its overflow (425
       gcell edges) foretold nothing of the detailed router's 128,312
       markers.
     - serious
     - Adjustments derived in the plan (global-route capacity). At those
       adjustments the global route of ac50d8b is short on thousands of gcell
       edges, so they are not set in the flow until the layout can meet them.
       Open.
     - run strap-pitch (probe at the plan's adjustments)
   * - E4
     - Timing falls about 400 ps from the clock tree to the global route;
       the worst paths' repeaters (INVx2) drive 20 to 45 fF.
     - serious
     - Repeater rule in the plan (``make repeater-chain``). Repair held to
       150 ps and 100 um inserted 40,821 buffers and made the free placement
       5.7 ns late, and was dropped. Open.
     - run unit-regions (trial D)
   * - E5
     - Hold padding is 14 to 19% of the cells; clock gates sit high in the
       tree, 294 ps ahead of their flops.
     - moderate
     - Clock plan in the plan (gate copies at one depth, trunk rule, chains
       by region). Not built. Open.
     - plan, clock plan
   * - E6
     - The supplies are fed unevenly: 30 VDD and 18 VSS bump sites; the
       worst VSS point lies 28 um beyond the last VSS column.
     - serious
     - Bump map with equal sites for both supplies reaching both ends
       (24 of each), and M8 straps on the SRAM supply bars across each
       cluster: 3.62% and 3.52% on 5ceaf6d against 2.5%. Open (see README).
     - sign-off ir; run SRAM-row straps
   * - E7
     - The grid is not DRC-clean by itself: 964 V8 router markers and 64
       V8.S.1-2 and 128 V8.W.1 of the deck where M9 straps cross an SRAM's
       edge, from M8-to-M9 via arrays wider than the stacks'.
     - moderate
     - The lateral M8-to-M9 vias take the stacks' own two-cut array. The
       router's checker on the grid alone now finds none and stays in CI.
     - ``make check-grid`` and ``check-grid-case`` in CI
   * - E8
     - The outline followed the netlist, so any RTL change moved it.
     - moderate
     - The floorplan takes the frozen core (433 rows of 8,666 sites); the
       floorplan check compares core and die with it.
     - ``make check-floorplan`` in CI; locked die-area goal
   * - E9
     - Long control paths that no floorplan shortens: the init sweep's count
       to 24 SRAMs (-551 ps at the global route of 16a60f3), the ring-table
       read words into the learner's hit registers and the affinity words
       into its update registers (-425 ps).
     - serious
     - Registers at each SRAM cluster for the sweep's row and write enable,
       the ring-table compare and hit, the learner's affinity read word and
       the software read word; one more learner stage; the sweep takes 257
       cycles.
     - bench, all twelve runs; ``make formal``
   * - E10
     - The README called the locked cell count a misstatement; it is a
       ceiling at twice the requirements' estimate, and plans no size.
     - minor
     - The README says the block is sized to the requirements' 87,000 cells.
     - README

Review of the revised plan
--------------------------

The plan revised for findings E1, E2 and E9 was read against the
requirements alone by a reviewer who had no part in it, with these results.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - The wire plan's relief, stacks on one rail in four, leaves three rails
       in four with no supply path; even pads kept off the signal tracks keep
       the centre cut at 77% of M4 and M6.
     - serious
     - The grid keeps a stack on every rail and takes half as many straps;
       the plan now states the centre cut as over the aim and open.
     - ``make cut-tracks``; run strap-pitch
   * - F2
     - The north edge holds 2,698 pins, which need 485.5 um at the 0.18 um
       the plan states, more than the 468 um core.
     - serious (text)
     - The flow spreads each stop's pins over its own span (0.163 um for
       stops 1 and 2, alternating M5 and M7, so 0.33 um on one layer); the
       plan states the pitch as placed.
     - floorplan check (pins on their edge and span)
   * - F3
     - The regions leave 1,813 um2 free against 2,010 um2 of planned
       repeaters, clock and hold buffers, and the tables leave out the 592
       flops that the RTL change adds.
     - moderate
     - The unit, region and clock-gate tables are counted again on the RTL of
       ac50d8b (587 flops more than c9f3d09) and say that the regions are
       the plan's, not built (E1). At 0.55 the regions keep 1,569 um2 against
       2,142 um2 of planned repeaters, clock tree, gate copies and hold
       buffers, 573 um2 short. Each ring side is 55 um2 over before anything
       is added and needs 6.7 um of width instead of 4 um. At 0.60 the
       regions keep 3,185 um2, but the ring sides stay short. Open with the
       regions.
     - ``make unit-areas`` on the synthesized netlist of ac50d8b and its
       placed DEF; plan, placement regions
   * - F4
     - The plan's reset list does not name the lookup's reuse state, so a
       handle reused across a fabric reset could take a stale entry.
     - moderate
     - The RTL clears ``last_valid`` on the fabric reset; the plan now lists
       it. The bench sends a busy and an idle queue's handle again after
       resets of 12 cycles and of one, on their own and other ports. An ack
       that arrives while ``rst_n`` is low has no stated outcome, so no run
       sends one.
     - bench ``fabric_reset``
   * - F5
     - The stage budgets leave out 5% OCV on about 375 ps of unshared clock
       path (about 37 ps) and use 35 ps of setup where reports show 53 ps;
       entry to launch for ports 0 and 3 on M4 then misses by 17 ps.
     - moderate
     - The budget now takes the 5% derate on about 360 ps of unshared clock
       path (36 ps) and 54 ps of setup, from the frozen build's clock-stage
       log and setup reports, so a stage into a flop keeps 628 - 1.05 x
       (launch + logic + wire). Entry to launch for ports 0 and 3 keeps 81 ps
       on M6 and 43 ps on M4, so that payload must cross on M6. The
       ring-table read into its cluster's hit register keeps exactly 60 ps
       on M4. Every other stage after the RTL freeze keeps 60 ps on either
       layer. Open: the M6 rule for ports 0 and 3 is written, not built.
     - plan, stage budgets (formula and table)
   * - F6
     - The freeze paragraph and the stage table still treat the init sweep as
       one cycle from count to SRAMs, while the Init sweep section registers
       it at each cluster (257 against 256 cycles).
     - moderate
     - The plan states the cluster registers in both places.
     - bench (ready window); ``make formal``
   * - F7
     - The Learner section compares beside the cluster and returns the hit;
       the stage budgets register the raw words and compare a cycle later.
     - minor
     - The plan keeps the Learner section's version, which the RTL builds.
     - bench ``learner``
   * - F8
     - Clock gates of 18 to 81 flops cannot keep all flops on one 24-sink
       leaf.
     - minor
     - Clock plan not built (E5). Open.
     - not covered
   * - F9
     - Replicas differ while the learner's writes are pending, and the
       interface has no row for a software ring-table write meeting a snoop
       already past its read.
     - minor
     - The interface's table of requests that meet has both rows, read from
       the RTL. A pending replica waits for an idle cycle of its port's bank,
       and that port's lookups get the old entry until then. A snoop read
       before a ring-table write keeps the old entry, and its hit can retrain
       the old queue after the write is answered. Software has no register
       that shows when that is done, even with the learner disabled, because
       a computed word is still written. Order is unaffected, but the affinity
       of a queue whose page was removed can change without notice. Left to
       an RTL change (a learner-idle status bit). Open.
     - interface, requests that meet; bench ``learner`` drives both rows
       (the disabled-learner case of the paragraph under the table is not
       driven)
   * - F10
     - Figures that disagree: 3,759 against 3,998 um2, 2,424 against 2,394
       clock buffers, 532 against 500 control nets at mirror cuts, 4,302
       against 4,345 um2, 636 against 637 launch flops.
     - minor
     - Each pair taken back to its source. 3,998 um2 is right (4,885 less
       887), so the port would fill 54%. Neither clock-buffer figure matches
       a kept build, and both places now give the frozen build's tree (2,399
       buffers on ``clk`` and 30 on ``rr_clk`` in the clock-stage log, 2,430
       of 442 um2 in its database). The mirror cuts carry 500 control nets:
       the port and stop control starts on those cuts, and rounding had
       counted it at the west one only. 4,302.2 and 4,349.4 um2 are both
       right, because the south rows between the port 1 and port 2 clusters
       are not centred, and 4,345 cannot be traced. 637 is right (RTL). The
       unit count had put ``launch_push`` with the lookup.
     - ``make cut-tracks`` on the grid of c9f3d09 (629 and 500 at both mirror
       cuts); ``make unit-areas`` on the netlist of c9f3d09 (637 launch
       flops)
