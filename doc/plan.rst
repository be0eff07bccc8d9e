Urchin-DCA specification
========================

Urchin-DCA is the direct-cache-access router of one PCIe/CXL stack. It takes
posted 64-byte writes from four root ports, looks up the affinity of each
write's queue, maps the queue's core to the LLC slice or the L2 that should
receive the line, and injects the write at one of four mesh stops. A tracker
holds back a write whose target has moved until the earlier writes of its
queue are acknowledged, so the order of a queue's writes holds across slices
while the queue migrates. A learner watches core reads on two snoop feeds and
retrains the affinity entries. Configuration arrives on a register ring that
runs on its own clock.

The block is one flat ASAP7 partition at 1.35 GHz (740 ps) with 24 SRAM macros.
The ports and the register map are in the interface document (Urchin-DCA
interface).

Sizes
-----

=====================  =======  ==============================================
name                   value    meaning
=====================  =======  ==============================================
``TRACKER_ENTRIES``    36       tracker entries, the sizing parameter (16 to 128)
ports                  4        root ports and mesh stops
payload buffer         8        entries per root port
credits                16       initial credits of each mesh stop
hit queue              4        places for hits waiting to be taken by the
                                learner; the hit in progress holds none
count width            10 bits  writes in flight per tracker entry
queues                 2,048    11-bit queue handle
cores, slices          128      7-bit core and slice numbers
=====================  =======  ==============================================

Normal operation
----------------

Numbering and hashes
~~~~~~~~~~~~~~~~~~~~

* Slice ``s`` (0 to 127) belongs to mesh stop ``s[6:5]``. Stop 0 is the
  westmost, so the slices of one stop are neighbours on the mesh.
* The queue hash gives a disabled queue its slice:
  ``qhash(qh) = qh[6:0] ^ {3'b000, qh[10:7]}``.
* The page number of a snoop is its line address without the line-in-page
  bits, ``page = addr[45:6]`` (4 KB pages, 64-byte lines).
* The ring-page hash gives the ring-table index of a page:
  ``rhash(page) = page[10:0] ^ page[21:11] ^ page[32:22] ^ {4'b0000, page[39:33]}``.
  The entry lies in ring-table bank ``rhash[2:0]``, row ``rhash[10:3]``.

Affinity entry
~~~~~~~~~~~~~~

Each root port has its own copy (replica) of the affinity table, four
256x64 banks. Queue ``q`` lies in bank ``q[1:0]``, row ``q[9:2]``, and in the
low (``q[10]`` = 0) or high half of the 64-bit word. The 32-bit entry:

=======  ==========  ======================================
bits     field       meaning
=======  ==========  ======================================
6:0      current     core that reads the queue
14:8     candidate   core seen reading instead
19:16    confidence  reads by the candidate so far
31       enable      the entry is trained
=======  ==========  ======================================

Other bits are written as zero and ignored.

Target
~~~~~~

The target of a write is 9 bits, ``{home, push, slice[6:0]}``.

* An enabled entry gives ``{0, map[current].push, map[current].slice}``
  through the slice map.
* A disabled entry gives ``{1, 0, qhash(qh)}``. Every write of a disabled
  queue therefore goes to one slice, so a queue that has never been trained
  keeps its order like any other (see the design review, second round, case 3).

The stop is ``slice[6:5]``. ``msM_slice`` and ``msM_push`` carry the target's
slice and push bit, and ``msM_tag`` carries the tracker entry of the write.

Pipeline
~~~~~~~~

Edges are counted from the edge at which ``rpP_valid`` and ``rpP_ready`` are
both high (edge 0).

=====  ======================================================================
edge   stage
=====  ======================================================================
0      Accept. The payload enters the buffer entry that the registered write
       pointer selects. The handle enters the lookup pipeline.
1      The affinity bank ``qh[1:0]`` samples row ``qh[9:2]``, unless the handle
       equals the previous lookup's handle on this port, in which case the
       entry held from that lookup is reused and the bank stays idle.
2      The entry (half ``qh[10]``) is registered in the port's column.
3      Centre: the target (slice map read) and the tracker hit vector are
       registered. When the decision stage is still busy, the write and its
       target wait in the port's decision queue instead, and its hit vector is
       registered when it leaves the queue.
4      Decision. The write commits if its stop request is up, it wins its
       stop, the stop has a credit and the tracker allows it. The commit and
       the tracker's decision are registered.
5      The tracker's entries and counts take the decision. The port's launch
       register is loaded from the buffer entry and the buffer entry is freed.
6      The stop's output register is loaded through the centre select and
       ``msM_valid`` rises for one cycle.
=====  ======================================================================

A write that does not commit at its decision stays there, and later writes
of its port wait behind it in the decision queue, so a port's writes commit in
the order accepted. Nothing before the decision stalls: every write samples its
bank at edge 1 and its entry is registered at edge 2, so no read word is ever
left on a macro output, and a write's target is the entry as it stood at edge 1.
The queue has seven places, which hold every write that the payload buffer can
have behind the one at the decision. Without contention, ``msM_valid`` rises at
edge 6, which is the latency bound of six cycles.

A learner write reaches a port's held reuse entry one edge after the bank takes
it, so a reuse at the same edge gets the old entry, as a bank read at that edge
would.

``rpP_ready`` is a register. It is high when the payload buffer has room for
one more write whatever happens in the current cycle: it is computed from the
buffer occupancy after the current edge plus one possible accept, never from
``rpP_valid``. The buffer entries are loaded through clock gates whose enables
come from the registered write pointer and ``rpP_ready``, so the 335 ps input
budget never reaches a gate enable. The data of an entry is loaded whenever the
pointer selects it and ready is high; ``rpP_valid`` only moves the pointer.

Stops and credits
~~~~~~~~~~~~~~~~~

Each stop takes at most one write per cycle. Each port's stop request is a
register. It is set when a write enters the decision stage, and afterwards it
holds whether the tracker allowed the write in the previous cycle. Among the
requesting ports, each stop grants one in round-robin order, and only while its
credit count is above zero. The grant commits the write only if the tracker
allows it in the same cycle, and only a commit takes a credit and moves the
round-robin order. Each cycle in which
``msM_credit`` is high returns one credit; it is counted one cycle after the
pin is sampled. After a fabric reset every stop has 16 credits. The block
never injects without a credit.

Each write is acknowledged once by ``msM_ack_valid`` with its entry's tag on
some stop's ack port, in any order and at any later time. Each ack port takes
one ack per cycle.

Tracker
~~~~~~~

Each entry ``e`` holds ``valid``, ``qh``, ``target``, ``count``, ``drain``,
``owner`` and ``reserved``. The owner is the port that last claimed, reserved,
gave or retargeted the entry. At most one valid entry holds a given handle. An
entry keeps its handle while its count is zero, and another queue takes it only
when no entry that was never given is free for that queue, so a queue that
pauses keeps its entry while the tracker has room.

The hit vector of a write is registered at edge 3 and held, with the write,
for as long as stalls keep it before its decision. Every cycle each held vector
sets the bit of an entry that is given to its handle at that edge, and clears
the bit of an entry that is given to another handle. A vector registered at an
edge at which an entry is given already includes that change.

The free and victim choices are registered a cycle ahead from registered state, and the
decision only confirms them:

* The four free choices are taken first from the free entries that the
  decision made at the same edge cannot take, entries never given before zero
  entries, and then in the same way from those that it may take. That decision
  may take its first n present choices, where n is the number of its writes
  that were loaded at that edge or were allowed in the previous cycle while
  their stop request was down. The first two choices are the first two entries
  in that order, counting from the low end of the table within each group, and
  the other two are the next two, counting from the high end. With fewer than
  four free entries there are as many choices. An entry that the last decision
  changes is not free. A choice is confirmed when neither the decision made at
  the same edge nor a hit vector registered since holds its entry, and the
  confirmed choices are used in choice order, so a refused choice costs no
  write its cycle while another is confirmed.
* The victim choice is the next entry in round-robin order after the previous
  choice that is valid, has neither drain nor reserved set, is not free and
  that no held hit vector points to. When there is none, any such entry that a
  held vector points to is chosen. A free entry is left to the free choices,
  so a victim is never a free choice. It is confirmed when that entry is still
  valid and has neither bit set.

At its decision, a write of queue ``q`` with target ``t`` on port ``p`` is
allowed when one of these holds:

1. It hits entry ``e``, ``e`` is not reserved, ``e.drain`` is clear, ``t``
   equals ``e.target`` and ``e`` is not near its maximum count.
2. It hits entry ``e``, ``e`` is not reserved, ``e`` is zero, and ``e.drain``
   is clear or ``e.owner`` is ``p``. Committing replaces ``e.target`` by ``t``
   and clears ``e.drain``.
3. It hits no entry, and more free choices are confirmed than there are
   writes ranked ahead of it. Committing gives the confirmed choice of its
   rank to ``q`` with target ``t``.
4. It hits no entry, an entry ``e`` is reserved for ``p``, and ``e`` is zero.
   Committing gives ``e`` to ``q`` with target ``t`` and clears its drain and
   reserved bits.

Every port can take an entry in the same cycle. The writes that hit no entry
are ranked in take order, and the k-th of them uses the k-th confirmed free
choice, unless its port has a reservation that is zero and uses rule 4. The take order puts first a
port that was allowed in the previous cycle while its stop request was down,
and then goes round robin after the take pointer. At each decision the pointer
moves to the last port in that order that was allowed a take while its stop
request was up, whether or not it committed, so a port whose stop has no credit
does not hold up the takes of the others.

Of the writes of one new queue in a cycle, only the first in take order takes
an entry, and the others follow it into that entry as described below. Two
entries for one handle would let a later migration pass an earlier write.

Otherwise the write waits, and:

* If it hits ``e`` with a different target, ``e`` is not zero and
  ``e.drain`` is clear, it sets ``e.drain`` and makes ``p`` the owner. The
  drain bit holds back later writes with the old target, so the count reaches
  zero within one ack round trip, and the owner then has the first commit.
  A write that finds another port's drain waits, and claims the drain as soon
  as the owner has committed. When several ports claim one entry in a cycle,
  the first of them in round-robin order after the owner becomes the owner,
  so waiting ports take turns even while the learner keeps moving the queue.
* If it hits no entry, no more free choices are confirmed than there are
  writes ranked ahead of it, and port ``p`` holds no reservation, it reserves
  the victim choice when that is confirmed. At
  most one port reserves in a cycle, the first in round-robin order after the
  port that reserved last. The victim gets drain and
  reserved with owner ``p``. Writes that hit a reserved entry wait, so it
  drains, and when its count is zero it is given to port ``p``'s queue.
  Writes of the victim's queue then miss, and take an entry or reserve in
  turn. A reservation is withdrawn when port ``p`` commits by another rule,
  which clears the entry's reserved and drain bits.
* A drain claim and a reservation of one entry in the same cycle resolve to
  the claim, and the reservation waits for the next victim choice. The
  reservation also waits while a write that could claim the entry is at its
  decision. A
  reservation that took over the entry would otherwise give the drain to the
  reserving port, and its withdrawal would then clear a drain that another
  port still waits for.

Definitions:

* ``e`` is zero when its registered count is zero and it received no commit at
  the previous decision. Its count does not yet include that commit.
* ``e`` is near its maximum when its count is 1,016 or more, which leaves room
  for the four commits not yet counted and four more.
* ``e`` is free when it is not valid, or when it is zero, has neither drain nor
  reserved set, and no held hit vector points to it.

Within one cycle, writes from several ports to one entry are resolved in
order: writes that were allowed in the previous cycle first, then in
round-robin order after the entry's owner. The
first write that the rules allow sets the entry's target for that cycle, and a
later one is allowed only if its target equals that one and its own rule
allows it. Two ports with one handle and one target can therefore commit to
one entry in one cycle (they do only if they go to different stops, which one
target never does, so in practice they commit in successive cycles).

A write that the tracker refuses loses its stop request at the next edge, so
it takes at most one stop cycle from another port. The request returns in the
cycle after the tracker allows the write again, so a refused write commits two
cycles after its refusal at the earliest. A second write of a new queue, which
follows the first into its entry, therefore commits two cycles after it.

Counts update at the edge after the decision, by the commits registered at
the decision and the acks registered at the pins, up to four of each in one
cycle. Acks to one entry in one cycle are taken in ack port order. An ack that
would take its entry below zero, or whose tag is not below
``TRACKER_ENTRIES``, is ignored and counted as a stray ack (interface
document, status registers).

The decision is registered, and the entries take it at the next edge together
with the counts: gives, retargets, drain claims, reservations, withdrawals and
the held vectors' following of a given entry. The decision in the next cycle
therefore sees the entries as they stood before the last decision, and the
last decision in its registers. It keeps to these rules:

* An entry that the last decision gives to another queue counts as no hit,
  so a write whose held vector points to it is ranked with the writes that
  hit no entry and takes a free choice, uses its reservation or reserves as
  they do.
* A write whose hit entry the last decision retargets, claims or reserves
  waits for one cycle and claims nothing. If the last decision gave or
  retargeted the entry of the write's own queue, and to the write's target,
  the write commits by rule 1 instead, unless the entry is also claimed or
  reserved.
* A write that hits no entry, and whose queue the last decision gave an entry,
  neither takes an entry nor reserves one. It commits into the given entry by
  rule 1 if its target is the given target, and otherwise waits one cycle,
  after which its hit vector points to that entry.
* An entry that the last decision gives, claims or reserves is neither free
  nor confirmed as the victim.
* A port whose last decision reserved a victim holds a reservation.
* While an allowed write waits for its stop request, no other port claims its
  entry, and no port reserves the entry of a write whose stop request is down.

The commit by rule 1 into a given or retargeted entry keeps a stream at one
write per cycle through a new entry or a migration, and the latency at six
cycles. Counting a given entry as no hit serves a write whose vector is
loaded at the edge at which its queue's zero entry is given away. Waiting for
the vector to follow would cost that write its stop request, and it would
commit two cycles late while free entries are confirmed. The last rule and the order of writes
allowed in the previous cycle keep the first commit for a write that has just
become allowed. Without them a new write of the same queue on another port, or
another port's drain claim, can take that cycle every time, and the model
check found a write waiting without bound (model-checking note, case 8).

The rules above are model-checked in Murphi, with two ports, two entries,
three queues and two targets. The models, their results and the cases that
changed these rules are in the model-checking note (Urchin-DCA tracker model
check).

Learner
~~~~~~~

Each snoop is registered at the pins. Its page selects a ring-table bank and
row by the ring-page hash, and the bank is read at the next edge. The hash is
computed ahead of the pin register, because the two ring-table clusters stand
at the ends of the strip: each cluster has its own copy of the snoop's valid
bit and hash, set only when the snoop's bank is in that cluster, and its own
bank arbitration beside it. When both
feeds address one bank in one cycle, feed 1's snoop is dropped; when software
accesses that bank in that cycle, the snoop is dropped. Both are counted as
snoop drops.

A ring-table entry hits when it is valid and its page equals the snoop's page.
The compare is made beside the cluster that was read, against the cluster's
own copy of the snoop's page, and registered there at the edge after the read.
The read word stays in its cluster: the page goes out from the pin register
and the hit and its handle come back, each from register to register. The
learner registers the hit at the next edge, and a hit ``(q, C)`` then enters
the hit queue. Its four places hold hits waiting to be taken; the hit in
progress holds none. A hit that finds four waiting is dropped and counted, even
in the cycle in which the learner takes one. A software read of the ring table
is registered beside its cluster in the same way, and the reply takes the word
one edge later.

The learner takes one hit at a time. It reads ``q``'s word from a replica whose
bank ``q[1:0]`` is idle in that cycle, computes the new entry by the rule below,
and, if the entry changed, writes the word into all four replicas, each in a
cycle in which that port leaves the bank idle. The word read is registered
beside that replica's banks at the edge after the read and in the learner at
the next edge, and the new entry is computed in the cycle after that. A port's
held reuse entry for ``q`` is updated with its replica. The next hit is taken
only when all four writes are done, so no replica write falls between a read
and the use of its word, and the other half of the word can't change in
between. The learner never takes a bank cycle from a port; each cycle in which
it waits for an idle bank is counted.

A hit is queued only while the learner is enabled, and the enable is sampled
again when its new entry is computed. A word computed while the learner is
enabled is written into all four replicas even if the learner is disabled
before the writes are done, so the replicas never stay apart. While the writes
wait, the ports' lookups can see different words (interface, requests that
meet).

The rule, with ``C`` the snooping core and the threshold from ``LEARN_CTRL``:

* a disabled entry takes ``current = C``, ``candidate = 0``,
  ``confidence = 0`` and is enabled;
* ``C`` equal to ``current`` clears the confidence;
* ``C`` equal to ``candidate`` adds one to the confidence, and when the
  confidence reaches or passes the threshold the candidate becomes the current
  core and the confidence is cleared;
* any other ``C`` becomes the candidate with a confidence of one (and is
  promoted at once when the threshold is one or zero).

A word that does not change is not written. The confidence saturates at 15.

Init sweep
~~~~~~~~~~

After a fabric reset, an init sweep writes zero to every row of all 24 SRAMs in
257 cycles. A counter gives the row, and each of the six SRAM clusters
registers it beside its banks, so row ``r`` is written at edge ``r + 2``
counted from the last edge at which the reset acts, the second after the first
edge that samples ``rst_n`` high, and the last row at edge 257. The sweep is
done from that edge, and ``rpP_ready`` rises at edge 258, which is edge 260
counted from the first edge that samples ``rst_n`` high.
``rpP_ready`` stays low, snoops are ignored and ring-table accesses
wait until the sweep is done. Software then rewrites the ring table.

Register ring
~~~~~~~~~~~~~

The ring carries one packet per ``rr_clk`` cycle with no flow control, and the
ring master has one request outstanding at a time. A request whose hop count
is zero is addressed to this node: it is consumed, and answered later by a
response packet in the first free slot. Other requests leave with their hop
count less one, and responses pass unchanged. A packet takes two ``rr_clk``
cycles from the west inputs to the east outputs.

Every register lives in the ``clk`` domain. A consumed request crosses to
``clk`` by a four-phase request and acknowledge handshake through two-flop
synchronizers, with address and data held stable while the request is up.

Resets
------

``rst_n`` (fabric)
  Asserted asynchronously and taken into ``clk`` through a two-flop
  synchronizer. It must be held low across at least one rising edge of
  ``clk``; a shorter pulse that no edge samples may be missed. A reset of one
  cycle acts in full. ``rpP_ready`` and ``msM_valid`` are cleared one edge before
  the rest of the ``clk`` logic enters reset, so no transfer completes at an
  edge where reset acts, and no port accepts a transfer while the logic behind
  it is in reset. A fabric reset empties the buffers and the tracker, forgets
  each port's last looked-up handle (the next write reads its bank again),
  restores the credits, the slice map, ``LEARN_CTRL`` and the counters to
  their reset values, and starts the init sweep. Writes accepted before it are lost. The
  mesh stops share the fabric reset, so the acks and credits of writes injected
  before it are never returned; an ack that arrives anyway is a stray ack.
  The register ring keeps running, and the node answers every request for the
  ``clk`` domain with an error response while the fabric is in reset. A
  request that meets the assertion of a fabric reset gets exactly one answer, a
  response or an error. Every error response carries the request's data.

``rr_rst_n`` (register ring)
  Synchronous to ``rr_clk``. The node drops packets while it is low, including
  one taken at the edge before, abandons a request in progress without a
  response, and takes a packet in the first cycle after it rises. Its copy
  into ``clk`` goes through a synchronizer and resets the ``clk`` side of the
  handshake, so no false request is seen. The registers in the ``clk`` domain
  keep their values.

Clocks and test
---------------

``clk`` is 740 ps and ``rr_clk`` is 4.0 ns, asynchronous to each other. Every
flip-flop except the synchronizers has a synchronous reset or none (data
flip-flops have none), because ASAP7's scan flip-flop has no asynchronous
reset. ``test_mode`` bypasses the synchronizers. Registers are clock-gated by
their load enables through an integrated clock gate whose test enable is
``scan_en``. Scan flip-flops are swapped in after the floorplan and stitched by
location into 16 chains in the ``clk`` domain and one (chain 16) in the
``rr_clk`` domain, with shift at 100 MHz.

Floorplan
---------

Outline
~~~~~~~

The outline is fixed at the RTL freeze: 433 rows of 8,666 sites, a core of
467.964 x 116.910 um from (2.16, 2.16) and a die of 472.284 x 121.230 um
(``core_rows`` and ``core_sites`` in the flow settings since c9f3d09). It was
derived once from the frozen netlist, its cell area and the SRAMs' at 56%
utilization in a 4:1 strip, rounded to whole rows (0.27 um) and sites
(0.054 um), and a later netlist no longer moves it. At 52 tracker entries
synthesis gave 87,406 cells (RTL 465449c), on the tracker that took one new
entry per cycle:

=============================  ==================================================
figure                         value
=============================  ==================================================
standard cells                 13,783.8 um2
SRAMs                          24 x 16.72 x 42.0 um = 16,853.8 um2
core at 56%                    54,710 um2: 467.964 x 116.910 um, 433 rows
die                            core and a 2.16 um margin on each side
=============================  ==================================================

The tracker that takes an entry on every port in one cycle is larger, and
``TRACKER_ENTRIES`` is set so that the block still fits this outline. At 36
entries synthesis gives 87,442 cells with 13,767.8 um2 of standard cells, which
fill 56.0% of the core. At 40 entries they fill 56.3%.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit 465449c (52 tracker entries, 87,406 synthesized
cells), which fixed the outline above. From here on an RTL change needs a
reason from a report, a review or a failing test, named in its commit.

The layout of 16ff8ce meets setup at placement (+22.8 ps at SS) and behind the
clock tree (+2.8 ps), falls to -394 ps on global routes and signs off at
-487 ps; main's build at c9f3d09 gives the same figures for the three stages.
The worst paths have few gates and long wires: the crossbar transport from a
launch register to a stop's output register, the init sweep's count to all 24
SRAMs, and the learner's reads of SRAMs at the far ends of the strip.
At the lengths of the placement regions below and with the repeater rule, the
crossbar transport fits one cycle with room (stage budgets), so it is left to
the layout. The init sweep's count reached all 24 SRAMs in one cycle (-551 ps
at the global route of 16a60f3), and the learner's two long SRAM reads do not
keep the planning margin: the ring-table reads into the hit registers and the
affinity read words into the update registers. The RTL therefore registers the
sweep's row and write enable at each of the six SRAM clusters (the sweep takes
257 cycles), and each cluster's read data beside the cluster (Learner), which
adds one cycle to the learner and none to a write.

SRAM rows
~~~~~~~~~

All SRAMs stand upright (R0), their pins on the west edge. Each has a 4 um
pin channel on its west side and a 1.08 um halo on the others, so a cluster
of four banks is 4 x (4 + 16.72) = 82.9 um wide.

* South row, from y = 2.16 um: each root port's four affinity banks in one
  cluster. Ports 0 and 1 are packed from the west edge and ports 2 and 3 from
  the east edge, so each cluster lies at or beside its port's quarter of the
  pins, and the centre column between x = 167.9 and 304.4 um (136 um) has no
  SRAM above or below it.
* North row, against the north edge: the eight ring-table banks in two
  clusters of four, at the two ends of the strip above ports 0 and 3.
* The band between the rows is 29.3 um high. North of it the core is free
  between the two ring-table clusters, and the centre column is free over the
  whole height.

No rows are kept in row pieces under 30 um, which are the pin channels: cells
there reach the rest of the block only over the SRAMs, where M6 is the only
horizontal layer (runs, cells out of the SRAM rows). The cells fill 48% of the
rows that remain.

In the flow each stop's output registers are held in a box 4 um deep under its
own pins, or under the ring-table row where that row covers the edge (24 rows
in the placement regions below). Placement counts
such a box as a fence, so a deeper box takes its rows from the other cells: at
12 um the four boxes held 1,054 um2 of cells in 5,400 um2 of rows.

The first floorplan centred each cluster in its port's quarter with 10 um
channels. The clusters then filled 428 of the 468 um, the centre column was a
9.9 um gap, and the cells filled 76% of the rows. Detailed routing stopped
after its first pass with over 500,000 markers, most of them in the band
around the centre, where every payload crosses (runs, centre column).

Pins
~~~~

Each root port's 635 pins are spread evenly in name order over its quarter of
the south edge, less 1 um at each end (0.181 um apart), alternating between M5
and M7, which cross the SRAMs. Each stop's 647 pins lie over its quarter of the
north edge in the same way (0.178 um apart); stops 1 and 2 leave 24 um at the
centre, where the snoop feeds, ``clk`` and ``rst_n`` sit, so their pins are
0.161 um apart, 0.32 um on each layer. The ring, ``rr_clk``, ``rr_rst_n`` and the scan inputs lie
on the west edge within the band, and the ring and scan outputs on the east
edge.

Placement regions
~~~~~~~~~~~~~~~~~

Every payload takes two stages across the strip: from its port's entries to
the port's launch register at the centre, and from there through a stop select
to the stop's output registers. Each unit is therefore held in a region on
that path. The regions below are the plan's and are not built in the flow.
Three trials that held them missed the free placement's global route by 300 to
500 ps, with far more overflow (runs, unit regions), so the layout keeps the
free placement with the stop output boxes, and the regions are open.

The figures in this part are counted by ``make unit-areas`` on the RTL of the
frozen build (ac50d8b, 88,896 cells with the SRAMs), which includes the
cluster registers of the RTL freeze, and on that build's placed DEF. The
script counts the synthesized netlist by unit. Registers, clock gates and
SRAMs keep the RTL hierarchy in their names, and the script gives every other
cell to the unit whose registers it reaches first through the logic, so a
port's entry select is the logic ahead of its launch registers, and a stop's
select the logic ahead of its output registers.

==============================  =======  ========  ======  =====  ============
unit (port 0 or stop 0)         cells    um2       flops   gates  region
==============================  =======  ========  ======  =====  ============
port entries                    5,041    1,459.9   4,986   8      port p
port entry select               3,144    287.6     0       0      port p
port lookup                     238      34.1      74      0      port p
port SRAM inputs, learner       301      39.5      76      1      port p
read word
port launch registers           654      186.8     637     1      centre
port decision queue             1,485    163.9     185     0      centre
stop select                     1,289    123.4     0       0      centre
stop output registers, pin      1,277    214.2     638     1      stop m box
inverters
arbiters (four stops)           314      41.0      76      0      centre
ack pin registers               40       10.0      32      0      centre
tracker                         24,140   2,577.6   2,896   0      centre
slice map                       1,341    347.3     1,024   128    centre
config registers                3,473    343.4     281     7      centre
ring node (``rr_clk``)          683      102.8     265     1      centre
learner hit stage               308      54.2      160     0      centre
hit queue                       228      35.6      79      4      centre
affinity update                 469      61.3      94      3      centre
learner side, west cluster      967      123.3     213     1      ring side
reset and init sweep            55       7.3       13      0      centre
shared and unassigned           1,236    99.5      0       0      none
all units                       88,872   13,997.8  31,730  189
==============================  =======  ========  ======  =====  ============

The RTL freeze's cluster registers added 587 flops to the 31,143 of the
netlist of c9f3d09: 296 at the four port clusters for the learner's read word
(76 flops each against 2), 378 at the two ring-table clusters for the page
compare, hit and software word (213 each against 24), 3 elsewhere, and 90
fewer in the hit stage. The other ports and stops are within 2% of the rows
above, except the decision queues (1,355 to 1,485 cells) and the launch
registers of ports 2 and 3 (1,290 cells, 214.6 um2), which also take the
inverters that feed all four stop selects. The shared cells are logic first
reached from several units at once, and the unassigned ones drive output pins
or nothing. They are left free. On the frozen build's free placement the units
sit far from their path: port 0's entries have their median at x = 148.2 um
against pins from 3.2 to 118.2 um, 11% of port 2's lie inside their region,
and 20% to 31% of the launch registers inside the centre.

The regions would hold 87,636 of the 88,872 cells. Fill counts every flop as a
scan flop (``SDFHx1``, 1.35 um wide against 1.08 um), which adds 2,313 um2, and
free is what each region keeps at the placement density of 0.55:

===========  ==============================================  ======  ========  =====  ======
region       boxes, x and y (um)                             cells   rows      fill   free
\            \                                               \       (um2)     \      (um2)
===========  ==============================================  ======  ========  =====  ======
port 0       2.2-119.2 x 45.2-68.0, 90.1-132.8 x 74.5-112.6  8,724   4,276.3   51.3%  156.5
port 1       119.2-132.8 x 45.2-74.5, 132.8-167.9 x          8,731   4,302.2   51.0%  170.6
             45.2-112.6, 167.9-204.9 x 2.2-45.2
port 2       mirror of port 1 about x = 236.1                8,733   4,349.4   50.5%  195.5
port 3       mirror of port 0 about x = 236.1                8,722   4,276.3   51.3%  156.5
centre       167.9-304.4 x 45.2-112.6, 204.9-267.4 x         45,679  12,031.3  50.8%  510.7
             2.2-45.2, 223.1-250.5 x 112.6-119.1
stop 0 box   4.7-118.1 x 68.0-74.5                           1,277   734.8     35.5%  143.4
stop 1 box   121.5-223.1 x 112.6-119.1                       1,277   658.3     39.6%  101.4
stop 2 box   250.5-352.1 x 112.6-119.1                       1,277   658.3     39.6%  101.4
stop 3 box   355.6-469.0 x 68.0-74.5                         1,277   734.8     35.5%  143.4
ring west    86.1-90.1 x 74.5-112.6                          967     152.3     91.2%  -55.1
ring east    382.2-386.2 x 74.5-112.6                        972     152.3     91.6%  -55.7
===========  ==============================================  ======  ========  =====  ======

The regions of ports 1 and 2 are mirrors, but their rows are not. The south
rows between their SRAM clusters run from 169.0 to 306.9 um, so port 1's box in
the centre column's south corner has 47 um2 fewer rows than port 2's.

The whole layout has 33,138.3 um2 of rows. The synthesized cells fill 42.2% of
them and 49.2% once the flops are scan flops, which leaves 1,915.7 um2 at the
placement density, 1,568.6 um2 of it inside the regions (1,679.4 um2 in the
regions with room, less the 110.8 um2 by which the ring sides are over). The
plan adds these cells:

========================================  ============  ======
cells                                     count         um2
========================================  ============  ======
payload repeaters (``BUFx6f``)            about 8,800   1,280
clock tree, as in the frozen build        2,430         442
clock-gate copies, over the leaf buffers  about 1,040   170
they replace
hold buffers at 3% of the cells           about 3,500   250
total                                                   2,142
========================================  ============  ======

The clock tree is the clock-stage database of the frozen build, and a hold
buffer is taken at that database's mean of 0.071 um2. At 0.55 the regions are
573 um2 short of the total and the whole layout 226 um2. Both ring sides are
short before anything is added: the learner's cluster stage (967 and 972 cells)
fills 91% of their rows. Each needs 6.7 um of width instead of 4 um to stay at
0.55, which takes about 100 um2 of rows from the north box of port 0 or 3 and
leaves those ports about 100 um2 free.

At a placement density of 0.60 the regions gain 1,616 um2 and keep 3,185 um2,
which holds the planned cells with about 1,040 um2 to spare for repair, but the
ring sides stay about 48 um2 short each at 4 um. The flow's port buffers come on top:
the frozen placement has 2,660 output buffers (about 75 um2 a stop, inside each
box's free area) and 2,232 input buffers (about 37 um2 a port). Its placement
also added 23,272 repair buffers (1,792 um2) and 2,559 resized copies, more
than the room left after the planned cells at either density. If repair needs
that much again, the placement density has to rise rather than the regions
spill.

Where the numbers differ from the first intent:

* Port 0's quarter keeps 4,885 um2 of rows beside its SRAM cluster and the
  ring table. Its stop's box and the learner side take 887 um2 of them, and
  the scan-swapped port (2,196 um2) would fill 55% of the 3,998 um2 left,
  which is the whole placement density. Ports 0 and 3 therefore reach 13.6 um
  into the next quarter north of the band. Ports 1 and 2 overlap the centre
  column by 68 um, so they take their quarter outside the column and the
  column's south corner beside it.
* The ring-table clusters stand at the two ends of the strip. Each cluster's
  own snoop registers, arbitration, bank selects, page compare and read-word
  registers (967 cells) sit beside it. The hit stage takes the registered hit
  and handle of both clusters, so it goes in the centre with the hit queue
  behind it, 250 um from either side.
* The affinity update takes the read word that each port's cluster registers
  beside its banks, so it cannot sit beside one cluster. It goes in the
  centre's south part, 250 um from the farthest cluster.
* The ring node goes in the centre. Its inputs are on the west edge and its
  outputs on the east edge, so the ring crosses the strip wherever the node
  is; in the centre it adds 87 nets to each cut, at the west end it would add
  the 148 nets of its handshake to the config registers as well.
* The output boxes are 24 rows (6.48 um) deep, against 4 um in the flow: the
  flow puts each stop's 647 output buffers in its box too, and at 4 um the
  placed boxes of stops 1 and 2 in main's build were 85% full.

Wire plan
~~~~~~~~~

The payloads cross the strip on the horizontal layers M2, M4 and M6. The SRAMs
block M1 to M4. The supply grid's stacks run from M2 to M9 at every crossing of
an M9 strap with a rail of its own supply, two cuts across, and over the SRAMs
from their M4 supply bars. The counts below are those of the grid of
16ff8ce, with 2 um straps on a 6 um pitch (one strap of each supply every
3 um); the grid now has 4 um straps on a 12 um pitch (see below). In the rows
each strap has a stack every 0.54 um of height, at
the rails of its supply. The pads are 0.024 um high on M4 and 0.054 um on M6,
so each keeps one or two M4 tracks and two or three M6 tracks from passing the
strap.
``make cut-tracks`` counts, at each of the seven eighth cuts, the horizontal
tracks that keep their spacing to every SRAM and every pad within a 6 um
window, which a wire crossing the cut must pass (DEF of the supply grid,
main's build at c9f3d09):

========  =======================  =====  =====  =====  =====  =====  =====
cut (um)  where                    M2            M4            M6
--------  -----------------------  ------------  ------------  ------------
\         \                        SRAMs  free   SRAMs  free   SRAMs  free
========  =======================  =====  =====  =====  =====  =====  =====
60.7      both SRAM rows           852    743    684    475    1,827  1,131
119.2     south row only           1,942  1,668  1,560  1,037  1,827  966
177.6     centre column            3,032  2,598  2,436  1,604  1,827  812
236.1     centre column            3,032  2,598  2,436  1,604  1,827  812
294.6     centre column            3,032  2,598  2,436  1,604  1,827  812
353.1     south row only           1,942  1,668  1,560  1,037  1,827  966
411.6     both SRAM rows           852    743    684    475    1,827  1,131
========  =======================  =====  =====  =====  =====  =====  =====

"SRAMs" is the tracks less the SRAMs; "free" is less the stacks as well (on M2
the rails). In the rows the stacks take 34% of M4 and 56% of M6 at a cut, and
38% of M6 at a cut through both SRAM rows.

The planned load follows the data flow, with widths from the interface
document (Urchin-DCA interface) and the RTL: 622 payload bits from each port's
entry select to its launch register and 637 from each stop select to its
output registers, bit by bit in name order with the crossbar spread over the
centre column; per port 22 nets of lookup and launch control and 70 of the
learner's reads and writes to its cluster, with 74 write-word, row and bank
nets shared by all four; 10 per stop for acks, credit and valid; 13 for the
init sweep and resets along the strip; per ring-table cluster 168 read nets to
the centre and 24 snoop nets from it, with 64 shared for software access; and
87 for the register ring. Control ends at compact units at the middle of the
column, so it counts on its way and not at the centre line itself.

========  =======  =======  =====  ============  =====  ============  =====
cut (um)  payload  control  load   M4+M6 now     share  stacks at     share
                                                        every 4th
                                                        rail
========  =======  =======  =====  ============  =====  ============  =====
60.7      629      500      1,129  1,606         70%    2,285         49%
119.2     1,259    532      1,791  2,003         89%    3,041         59%
177.6     2,199    624      2,823  2,416         117%   3,801         74%
236.1     2,516    238      2,754  2,416         114%   3,801         72%
294.6     2,199    624      2,823  2,416         117%   3,801         74%
353.1     1,259    532      1,791  2,003         89%    3,041         59%
411.6     629      500      1,129  1,606         70%    2,285         49%
========  =======  =======  =====  ============  =====  ============  =====

The layout of main's build crosses the same cuts with 1,702 to 4,830
global-routed nets on M2, M4 and M6 (global-route cut report), against 1,129
to 2,823 planned. The layout of 16a60f3 crossed them with 1,690 to 4,760 nets,
its first global route overflowed by 207 tracks, and detailed routing stopped
after eleven rounds at 93,794 markers, most of them in two strips at the
centre column's edges, where wires between the column and the ends change to
the layers that cross the SRAM rows (runs, centre column).

The load at the centre is fixed by the data flow, not by the placement: two
ports' payloads go east and two stops' west across the middle whatever the
crossbar's shape, about 2,550 nets. With the stacks at every rail no cut
keeps under the aim of 60% on M4 and M6, and the three cuts in the centre
column are over 100%. We therefore ask two things of the layout:

* The supply grid keeps fewer stacks in the rows. A rail reaches the grid only
  through its stacks, so a stack must stay on every rail, and the last
  column of the table (one rail in four) is not reachable that way. The grid
  now has one strap of each supply every 12 um instead of 6 (4 um wide, so the
  M9 metal is as before), which halves the pads; a wire running straight
  across the strip still meets a pad on the same tracks at every strap of a
  supply, so the "free" counts stand, and the router gains room to change
  track between straps. Pads on one rail in eight need an M3 and M4 strap
  level between the rails and the stacks; in a trial the grid generator then
  removed the SRAMs' own stacks (PDN-0195) and cut all 24 off, so this stays
  open.
* In the centre column, where no wire changes layer for an SRAM, M2 carries
  the crossbar's short segments. With the thinned stacks, 540 nets (21% of
  its 2,598 free tracks) bring M4 and M6 to 60% at the cuts at 177.6 and
  294.6 um, and 470 at the centre line.

Between regions, payload and long control stay on M4 and M6 in the band and
the rows north of it, and change layer only inside a region. Only the share
that those rows cannot take runs on M6 over the south SRAM row. The vertical
layers carry the port and stop buses across each quarter's height:

========  ============  ============  ============
quarter   M3 free       M5 free       M7 free
========  ============  ============  ============
0         631 of 3,250  2,243         1,675
1         1,977         2,238         1,673
2         2,078         2,246         1,680
3         518           2,231         1,663
========  ============  ============  ============

M3 is blocked over the SRAMs, so only its tracks clear of both rows cross a
quarter's height. M5 and M7 lose 8% of their 2,437 and 1,828 tracks to the
stacks. Each port's 635 pins and each stop's 647 alternate between M5 and M7,
so a quarter carries about 640 nets on each layer for its two buses: 29% of
M5 and 38% of M7.

Stage budgets
~~~~~~~~~~~~~

The period is 740 ps less 22 ps of setup uncertainty, the capturing flop's
setup and a 5% derate. Port budgets count from the registers' mean clock
arrival and are listed in the integration notes (port budgets). The SRAM's
218 ps clock to output becomes 240 ps with the 10% derate on its typical-only
view, so every read is registered next to its bank.

The derate acts on the clock paths as well as on the data. The launching
clock path is taken 5% late and the capturing one 5% early, except where the
two share the tree. The tree of the frozen build (ac50d8b) has a latency of
402.5 to 440.0 ps at SS (clock-stage log), and paths between the tracker and
the ports get 8.2 ps of reconvergence credit in its clock-stage setup report,
which at 10 points of spread means 82 ps of shared trunk. About 360 ps of each
clock path is therefore unshared, and the derate takes 0.10 x 360 = 36 ps
from every stage. The same reports give a scan flop's setup at SS as 17.5 to
42.8 ps behind the clock tree and up to 53.9 ps at placement, for data
transitions under 80 ps, so we budget 54 ps.

A stage then keeps 628 - 1.05 x (launch + logic + wire) ps of slack, 388 -
1.05 x (logic + wire) from an SRAM, and 632 - 1.05 x (launch + logic + wire)
into an SRAM (50 ps setup). We plan every stage with 60 ps of slack in hand:
30 ps of clock skew between regions (clock plan) and about 10% of the wire
delay for detours on global routes.

``make repeater-chain`` builds chains of eight repeaters at equal spacing
between two flops, estimates their wires with the kit's per-layer RC
(the platform's values, M4 20.3 ohm/um and 0.189 fF/um, M6 11.9 ohm/um and
0.176 fF/um) on placement parasitics, and times them at SS without derates.
It depends on the kit alone. Delay per 100 um and the worst transition over
the middle stages:

==========  ===================  ===================  ===================  ===================
cell        M4 at 75 um          M4 at 100 um         M6 at 100 um         M6 at 150 um
==========  ===================  ===================  ===================  ===================
BUFx4       117.0 ps, 74 ps      108.2 ps, 103 ps     96.4 ps, 86 ps       87.2 ps, 134 ps
BUFx6f      79.8 ps, 58 ps       76.2 ps, 83 ps       65.0 ps, 65 ps       60.5 ps, 106 ps
BUFx8       92.8 ps, 52 ps       86.0 ps, 75 ps       73.0 ps, 57 ps       65.6 ps, 93 ps
BUFx12f     69.7 ps, 48 ps       66.8 ps, 72 ps       53.6 ps, 50 ps       50.5 ps, 86 ps
INVx4       87.5 ps, 97 ps       90.7 ps, 141 ps      74.4 ps, 113 ps      77.1 ps, 167 ps
INVx8       67.3 ps, 82 ps       67.1 ps, 109 ps      54.2 ps, 89 ps       55.5 ps, 136 ps
==========  ===================  ===================  ===================  ===================

The launch flop's clock to output with 25 um of wire is 105 to 123 ps. We use
100 ps for a scan flop (84 to 96 ps into light loads in the clock-stage
reports) and 70 ps for the init sweep's ``x4`` counter flop (its clock-stage
report). The repeater rule follows:

* Repeaters are ``BUFx6f_ASAP7_75t_R``, every 100 um on M6 and M7 and every
  75 um on M4 and M5 (65 and 80 ps per 100 um, transitions of 65 and 58 ps).
  The trunks of wide fan-out trees (the stop and entry selects, the init
  sweep) take ``BUFx12f`` every 100 um on M6 (53.6 ps per 100 um, 50 ps).
* No wire runs longer than 100 um on M6 and M7, 75 um on M4 and M5 or 50 um on
  M2 and M3 without a repeater, and a gate under ``x1`` drives no wire over
  10 um: the first repeater stands beside it.
* Repair keeps data transitions under 80 ps and clock transitions under
  60 ps. The failing routed paths of main's build pass through ``OAI221xp5``
  gates and ``INVx2``/``BUFx2`` chains at 150 to 260 ps.

M5 and M7 were not run; their RC (19.3 and 12.5 ohm/um) is close to M4's and
M6's, and they take the same spacing.

With lengths from the regions (Manhattan, to the farthest bit):

=====================================  ======  ======  ======  =========  ============
path                                   length  launch  logic   wire       slack at SS
                                       (um)    (ps)    (ps)    M6 / M4    M6 / M4
=====================================  ======  ======  ======  =========  ============
entry to launch, ports 0 and 3         240     100     265 e   156 / 192  +81 / +43
entry to launch, ports 1 and 2         210     100     265 e   137 / 168  +101 / +68
launch to output, stops 0 and 3        230     100     235 r   150 / 184  +119 / +83
launch to output, stops 1 and 2        150     100     235 r   98 / 120   +173 / +150
affinity bank to lookup register       125     SRAM    160 e   - / 100    +115 (M4)
init sweep to a cluster register       270     70      60 e    176 / 216  +307 / +265
learner write word to 16 SRAMs         250     100     110 e   163 / 200  +240 / +202
ring table to its cluster's hit        100 e   SRAM    232 r   65 / 80    +76 / +60
register
affinity bank to its cluster's read    100 e   SRAM    160 e   65 / 80    +152 / +136
word register
cluster registers to the learner       250     100     60 e    163 / 200  +289 / +250
ring table to hit registers, before    250     SRAM    232 r   163 / 200  -27 / -66
the freeze
affinity words to update registers,    250     SRAM    200 e   163 / 200  +7 / -32
before the freeze
=====================================  ======  ======  ======  =========  ============

Logic marked r comes from the placed paths of main's build (clock-stage
report) with the weak repeaters taken out: the stop select's fan-out is 165 ps
over the centre column, with 70 ps estimated for the AND-OR after it, and the
ring-table read's AND-OR and page compare take 202 ps, with 30 ps for the first
repeater at the SRAM output. Logic marked e is estimated from the gates of the
RTL's structure; the entry select's launch-pointer tree spans the port region
as the stop select's spans the column.

Against the former budget, which took 35 ps of setup and no derate on the
clock, every stage into a flop keeps 55 ps less and every stage into an SRAM
36 ps less. The crossbar stages, entry to launch from ports 1 and 2, the
lookup, the init sweep, the learner's write word and the learner's stages from
the clusters keep the 60 ps in hand on M6 and on M4. Entry to launch from
ports 0 and 3 keeps 81 ps on M6 but 43 ps on M4, 17 ps short, so their payload
must cross on M6. The ring-table read into its cluster's hit register keeps
76 ps on M6 and exactly 60 ps on M4. Cluster lengths are estimated at 100 um
from the farthest bank.

The last two rows are the learner's reads as they stood before the RTL freeze.
They run at the strip's width whatever the placement, and they miss (-27 ps and
+7 ps on M6). They are why the RTL registers the read beside the cluster: each
ring-table cluster compares the read entries with its own copy of the snoop's
page and registers the hit and handle there, together with the 64-bit software
word, and each affinity table registers its learner read word beside its
cluster, which the learner captures one cycle later (Learner).

Clock plan
~~~~~~~~~~

``clk`` has 31,489 sinks (31,465 flops and the 24 SRAMs) and ``rr_clk`` 265
(synthesis of ac50d8b). The RTL's 189 integrated clock gates
(``dca_clock_gate``) gate 26,899 flops, 85% of them:

=================================  =====  ===========  ===============
gates                              count  flops each   region
=================================  =====  ===========  ===============
payload entry                      32     622          port p
launch register                    4      637          centre
stop output register               4      637          stop m box
slice map entry                    128    8            centre
counters, reply, update, queue     14     18 to 64     centre
cluster read words                 6      64           port p, ring side
ring request (``rr_clk``)          1      81           centre
=================================  =====  ===========  ===============

The tree of the frozen build (ac50d8b) has 9 levels and 2,399 buffers on
``clk``, 2,004 of them leaves of at most 24 sinks, and 30 on ``rr_clk``
(clock-stage log). Its entry gates sit high in the tree: their clock pins
arrive at 163 ps against 452 ps at the port's ready register, so each gate's
enable loses about 289 ps to the skew (clock-stage skew report).

* The 40 wide gates are copied, one copy per leaf cluster of at most 24 of
  their flops, about 1,040 copies in place of as many leaf buffers (ICGx1
  0.262 um2 against 0.102 um2, 170 um2 more). Every sink is then 8 levels from
  the root, gated or not, and each copy's clock pin is one leaf stage (about
  35 ps) ahead of its flops. A gate's enable fans out to its copies within
  one region; the output gates' enables come 230 um from the stop selects and
  keep over 300 ps.
* The 149 narrow gates stand at level 7 beside their flops, with all of a
  gate's flops on one leaf.
* The trunk runs from the ``clk`` pin at the north centre to the four quarter
  centres and on to the eighths in branches of equal length, and each region
  has its own leaves. Ungated leaf buffers are sized so that their delay
  matches a gate copy's clock to output, so gated and ungated leaves differ by
  at most 30 ps within a region, and regions by at most 30 ps.
* The SRAMs stay sinks of the register tree, on the leaves of their own
  cluster.
* Clock nets run on M4 to M7 with the default rule. Under a rule of double
  width and spacing the global router took a trunk with pins 120 um apart
  286 um around the crowding, which put its registers 100 ps after the mean.
  The tree is built to a skew of 4% of the period (30 ps), so that the port
  registers keep some of their 37 ps for routing and the late kit update.
* Scan chains are stitched within regions: three chains over each port's
  region and its stop's box (5,774 flops, about 1,925 a chain) and four over
  the centre and the learner sides (8,369 flops, about 2,092 a chain), with
  chain 16 on ``rr_clk`` (265). Each chain visits its flops leaf by leaf. The
  longest chain goes from 1,966 to about 2,092 flops, and the chain lengths in
  the integration notes (test) change with the stitch rule.

The aims are hold buffers under 3% of the cells (about 3,500; the
global-routed database of main's build has 17,805 of 139,814 cells, 12.7%),
and the port registers' clock arrivals within the specification's 37 ps of
their mean on extracted parasitics (5% of the period). A port register is
any register on a timing path from or to a data or scan port.

Global-route capacity
~~~~~~~~~~~~~~~~~~~~~

The global route of main's build ends with M4 64.3% and M6 61.3% used and 260
gcell edges short, while the detailed router of 16ff8ce rests at 128,312
markers after twelve rounds. The global router's capacity is higher than what the detailed router
can use, and the flow's global-route stage sets no layer adjustment. The
shares of tracks that a wire crossing a region cannot use give the
adjustments:

=====  ===========================================================  ==========
layer  source                                                       adjustment
=====  ===========================================================  ==========
M2     pin access: 467,752 pin connections over 122,734 um of rows  0.15
       (3.8 per um, placed database of main's build), estimated at
       0.2 um of one of the 6 signal tracks per access; the rails
       are shapes that the router sees
M3     stacks 7% of the tracks outside the SRAMs (cut-tracks), the  0.15
       vertical hop of pin access estimated as much again
M4     stacks 34% in the rows (1,604 of 2,436 at a centre cut)      0.34
M5     stacks 8% (2,238 of 2,437 in quarter 1)                      0.08
M6     stacks 56% in the rows (812 of 1,827); 33% over the SRAM     0.55, 0.33
       rows (1,131 of 1,827 at a cut through both rows, less the    over SRAMs
       band's share), as a region adjustment
M7     stacks 8.5% (1,673 of 1,828)                                 0.09
=====  ===========================================================  ==========

With stacks on one rail in four, M4 and M6 would drop to 0.09 and 0.14. The
router already takes off some of the stacks' tracks in its resource table
(routing-resources report of the global-route stage), so the flow sets the
difference between these shares and what that table removes, compared layer
by layer on the first run. The clock rule's reserve (about 100 tracks at a
cut) comes from the same figures.

Power grid
~~~~~~~~~~

The block draws about 330 mA from each supply at 0.7 V (230 mW in sign-off's
power figure), and each of the 24 SRAMs 5.8 mW of that. The specification's
2.5% per rail is 17.5 mV.

* M1 and M2 rails, 18 nm, along every row.
* M9 straps 4 um wide, one of each supply every 12 um, 6 um apart, run to the
  die edge. M9 wider than 1 um needs 1 um of spacing. Straps that ended at the
  core edge lost the stacks to the outermost rails. The straps were 2 um on a
  6 um pitch until the stacks' pads were counted against the signal tracks
  (wire plan).
* Via stacks from M2 to M9 where a strap crosses a rail of its supply, two cuts
  across at a 0.1 um cut pitch. Stacks as wide as the strap took 40% of the
  vertical tracks.
* M8 straps, 0.2 um, over every rail of their supply outside the SRAMs, join
  the M9 straps across the strip. Their vias to M9 are the stacks' own array
  of two cuts, so that the two arrays coincide. A wider array clashed with the
  stacks' cuts where a strap crosses an SRAM's edge.
* The SRAMs' supply pins are M4 bars across the macro. Each M9 strap that
  crosses an SRAM reaches every bar of its supply by a stack of two cuts.
* Along the SRAM rows, where the lateral straps stop and half the bumps
  stand, an M8 strap of 0.2 um lies on every SRAM supply bar and runs across
  its cluster of banks, channels included. It overlaps the stacks' M8 pads
  over its bar, so it joins every M9 strap of its supply that crosses the
  cluster, and an SRAM under a strap without a bump is fed from the bumps of
  its neighbours. The straps end 1.08 um inside the cluster's outer edges,
  clear of the lateral straps beside the rows.

The grid is fed from bumps on the M9 straps, a checkerboard of 4 rows by 12
columns over the die with the supply changing from cell to cell, which gives
24 bumps of each supply and a bump of each supply at both ends of the strip.
On the 6 um grid the drop followed the current per bump: sign-off's drop on a
routed layout was 4.10% (VDD) and 7.27% (VSS) with 30 and 18 bumps, 3.26% and
3.44% with 45 of each, and 2.33% and 2.25% with 72 of each (runs, grid clean).
M8 straps over the SRAM bars with stacks along their length gave more drop at
the SRAMs in the same runs and were not taken, because the grid generator then
dropped the stacks from the bars to M9. The M8 straps along the SRAM rows are
laid after the grid generator, so the stacks stay, and they took the drop of
the routed layout from 4.41% and 5.39% to 3.62% and 3.52% with 24 bumps of
each supply (runs, SRAM-row straps). The worst points are now cells in the
rows' gap above the east SRAM cluster, 18 and 30 um from the nearest bump of
their supply. The integration notes give the bump map that the package must
provide (bump map).
