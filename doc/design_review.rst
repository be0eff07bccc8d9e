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
