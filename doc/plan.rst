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
``TRACKER_ENTRIES``    52       tracker entries, the sizing parameter (16 to 128)
ports                  4        root ports and mesh stops
payload buffer         8        entries per root port
credits                16       initial credits of each mesh stop
hit queue              4        learner hits waiting for an update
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
``owner`` (a port) and ``reserved``. At most one valid entry holds a given
handle. An entry keeps its handle while its count is zero, so a queue that
pauses keeps its entry.

The hit vector of a write is registered at edge 3 and held, with the write,
for as long as stalls keep it before its decision. Every cycle each held vector
sets the bit of an entry that is given to its handle at that edge, and clears
the bit of an entry that is given to another handle. A vector registered at an
edge at which an entry is given already includes that change.

Two choices are registered a cycle ahead from registered state, and the
decision only confirms them:

* The free choice is the next free entry in round-robin order after the
  previous choice. It is confirmed when that entry is still free.
* The victim choice is the next entry in round-robin order after the previous
  choice that is valid, has neither drain nor reserved set and that no held
  hit vector points to. When there is none, any valid entry with neither bit
  set is chosen. It is confirmed when that entry is still valid and has
  neither bit set.

At its decision, a write of queue ``q`` with target ``t`` on port ``p`` is
allowed when one of these holds:

1. It hits entry ``e``, ``e`` is not reserved, ``e.drain`` is clear, ``t``
   equals ``e.target`` and ``e`` is not near its maximum count.
2. It hits entry ``e``, ``e`` is not reserved, ``e`` is zero, and ``e.drain``
   is clear or ``e.owner`` is ``p``. Committing replaces ``e.target`` by ``t``
   and clears ``e.drain``.
3. It hits no entry, and the free choice is confirmed. Committing gives the
   entry to ``q`` with target ``t``.
4. It hits no entry, an entry ``e`` is reserved for ``p``, and ``e`` is zero.
   Committing gives ``e`` to ``q`` with target ``t`` and clears its drain and
   reserved bits.

At most one write takes an entry by rule 3 or 4 in a cycle. When several
ports could, the one that takes it is chosen in round-robin order, starting
after the port that took the last one. A port with a reservation that is
zero uses rule 4, and any other uses rule 3. Two ports whose writes of one new
queue took an entry each in the same cycle would leave that handle in two
entries, and a later migration would then pass an earlier write.

Otherwise the write waits, and:

* If it hits ``e`` with a different target, ``e`` is not zero and
  ``e.drain`` is clear, it sets ``e.drain`` and makes ``p`` the owner. The
  drain bit holds back later writes with the old target, so the count reaches
  zero within one ack round trip, and the owner then has the first commit.
  A write that finds another port's drain waits, and claims the drain as soon
  as the owner has committed, so waiting ports take turns. When several
  ports claim one entry in a cycle, the lowest port becomes the owner.
* If it hits no entry, the free choice is not confirmed and port ``p`` holds
  no reservation, it reserves the victim choice when that is confirmed. At
  most one port reserves in a cycle, the lowest. The victim gets drain and
  reserved with owner ``p``. Writes that hit a reserved entry wait, so it
  drains, and when its count is zero it is given to port ``p``'s queue.
  Writes of the victim's queue then miss, and take an entry or reserve in
  turn. A reservation is withdrawn when port ``p`` commits by another rule,
  which clears the entry's reserved and drain bits.
* A drain claim and a reservation of one entry in the same cycle resolve to
  the claim, and the reservation waits for the next victim choice. A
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
order: writes that were allowed in the previous cycle first, then by port. The
first write that the rules allow sets the entry's target for that cycle, and a
later one is allowed only if its target equals that one and its own rule
allows it. Two ports with one handle and one target can therefore commit to
one entry in one cycle (they do only if they go to different stops, which one
target never does, so in practice they commit in successive cycles). With
different targets the write allowed in the previous cycle goes first, and
otherwise the lower port.

A write that the tracker refuses loses its stop request at the next edge, so
it takes at most one stop cycle from another port. The request returns in the
cycle after the tracker allows the write again, so a refused write commits two
cycles after its refusal at the earliest. New-entry takes that contend run at
about one every two cycles for the same reason.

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

* A write whose hit entry the last decision gives, retargets, claims or
  reserves waits for one cycle and claims nothing. If the last decision gave
  or retargeted the entry of the write's own queue, and to the write's target,
  the write commits by rule 1 instead, unless the entry is also claimed or
  reserved.
* A write that hits no entry, and whose queue the last decision gave an entry,
  neither takes an entry nor reserves one. It commits into the given entry by
  rule 1 if its target is the given target, and otherwise waits one cycle,
  after which its hit vector points to that entry.
* An entry that the last decision gives, claims or reserves is neither free
  nor confirmed as the victim.
* A port whose last decision reserved a victim holds a reservation.
* New-entry takes continue the round robin after the port of the last take.
* While an allowed write waits for its stop request, no other port claims or
  reserves its entry.

The commit by rule 1 into a given or retargeted entry keeps a stream at one
write per cycle through a new entry or a migration, and the latency at six
cycles. The last rule and the order of writes allowed in the previous cycle
keep the first commit for a write that has just become allowed. Without them a
new write of the same queue on a lower port, or another port's drain claim,
can take that cycle every time, and the model check found a write waiting
without bound (model-checking note, case 8).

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
A hit ``(q, C)`` enters the hit queue; a hit that finds the queue full is
dropped and counted.

The learner takes one hit at a time. It reads ``q``'s word from a replica whose
bank ``q[1:0]`` is idle in that cycle, computes the new entry by the rule below,
and, if the entry changed, writes the word into all four replicas, each in a
cycle in which that port leaves the bank idle. A port's held reuse entry for
``q`` is updated with its replica. The next hit is taken only when all four
writes are done, so the other half of the word can't change in between. The
learner never takes a bank cycle from a port; each cycle in which it waits for
an idle bank is counted.

The rule, with ``C`` the snooping core and the threshold from ``LEARN_CTRL``:

* a disabled entry takes ``current = C``, ``candidate = 0``,
  ``confidence = 0`` and is enabled;
* ``C`` equal to ``current`` clears the confidence;
* ``C`` equal to ``candidate`` adds one to the confidence, and when the
  confidence reaches the threshold the candidate becomes the current core and
  the confidence is cleared;
* any other ``C`` becomes the candidate with a confidence of one (and is
  promoted at once when the threshold is one or zero).

A word that does not change is not written. The confidence saturates at 15.

Init sweep
~~~~~~~~~~

After a fabric reset, an init sweep writes zero to every row of all 24 SRAMs in
256 cycles. ``rpP_ready`` stays low, snoops are ignored and ring-table
accesses wait until it ends. Software then rewrites the ring table.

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
  it is in reset. A fabric reset empties the buffers and the tracker, restores
  the credits, the slice map, ``LEARN_CTRL`` and the counters to their reset
  values, and starts the init sweep. Writes accepted before it are lost. The
  mesh stops share the fabric reset, so the acks and credits of writes injected
  before it are never returned; an ack that arrives anyway is a stray ack.
  The register ring keeps running, and the node answers every request for the
  ``clk`` domain with an error response while the fabric is in reset.

``rr_rst_n`` (register ring)
  Synchronous to ``rr_clk``. The node drops packets while it is low, abandons
  a request in progress without a response, and takes a packet in the first
  cycle after it rises. Its copy into ``clk`` goes through a synchronizer and
  resets the ``clk`` side of the handshake, so no false request is seen. The
  registers in the ``clk`` domain keep their values.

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

The outline comes from the synthesized netlist: its cell area and the SRAMs'
at 56% utilization, in a 4:1 strip, rounded to whole rows (0.27 um) and sites
(0.054 um). At 52 tracker entries synthesis gives 87,406 cells (RTL 465449c):

=============================  ==================================================
figure                         value
=============================  ==================================================
standard cells                 13,783.8 um2
SRAMs                          24 x 16.72 x 42.0 um = 16,853.8 um2
core at 56%                    54,710 um2: 467.964 x 116.910 um, 433 rows
die                            core and a 2.16 um margin on each side
=============================  ==================================================

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit 465449c (52 tracker entries, 87,406 synthesized
cells), which fixes the outline below. The die is 472.284 x 121.230 um, and the
core 467.964 x 116.910 um from (2.16, 2.16), 433 rows of 0.27 um. From here on
an RTL change needs a reason from a report, a review or a failing test, named
in its commit.

The first routed layouts miss setup by about 550 ps. The worst paths have few
gates and long wires: the crossbar transport from a launch register to a stop's
output register (four gates over up to 400 um), the init sweep's count to all
24 SRAMs, and the affinity banks' read words to the learner's update
registers. They met at placement (+18.6 ps at SS), so they are left to the
layout (repeaters and the launch registers' clock branches on global routes)
and do not call for a change of the RTL.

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

Each stop's output registers are held in a box 4 um deep under its own pins,
or under the ring-table row where that row covers the edge. Placement counts
such a box as a fence, so a deeper box takes its rows from the other cells: at
12 um the four boxes held 1,054 um2 of cells in 5,400 um2 of rows.

The first floorplan centred each cluster in its port's quarter with 10 um
channels. The clusters then filled 428 of the 468 um, the centre column was a
9.9 um gap, and the cells filled 76% of the rows. Detailed routing stopped
after its first pass with over 500,000 markers, most of them in the band
around the centre, where every payload crosses (runs, centre column).

Pins
~~~~

Each root port's 635 pins are spread in name order over its quarter of the
south edge, 0.18 um apart and alternating between M5 and M7, which cross the
SRAMs. Each stop's 647 pins lie over its quarter of the north edge in the same
way; stops 1 and 2 leave 24 um at the centre, where the snoop feeds, ``clk``
and ``rst_n`` sit. The ring, ``rr_clk``, ``rr_rst_n`` and the scan inputs lie
on the west edge within the band, and the ring and scan outputs on the east
edge.

Horizontal tracks at a cut
~~~~~~~~~~~~~~~~~~~~~~~~~~

The payloads cross the strip on M2, M4 and M6. The SRAMs block M1 to M4, so
the tracks that a vertical cut offers depend on where it falls:

======================================================  =====  =====  =====  =====
cut                                                     M2     M4     M6     all
======================================================  =====  =====  =====  =====
through both SRAM rows (x under 85 or over 387 um)      813    610    1,826  3,249
through the south row only (x 85 to 168, 304 to 387)    2,050  1,538  1,826  5,414
centre column (x 168 to 304 um)                         2,997  2,435  1,826  7,258
======================================================  =====  =====  =====  =====

M2 also carries the cells' own short connections. The plan's estimate was one
payload bus per port and per stop at an off-centre cut (about 1,280 wires) and
four at the centre (about 2,560). Behind the clock tree the layout of 16a60f3
crosses the seven eighth-cuts with 1,690 to 4,760 nets, and its first global
route overflows by 207 tracks. Detailed routing works through eleven rounds
and stops at 93,794 markers, most of them in two strips at the centre column's
edges, where wires between the column and the ends change to the layers that
cross the SRAM rows (runs, centre column). This is open.

Stage budgets
~~~~~~~~~~~~~

The period is 740 ps less 22 ps of setup uncertainty and a 5% derate. Port
budgets count from the registers' mean clock arrival and are listed in the
integration notes (port budgets). The SRAM's 218 ps clock to output becomes
240 ps with the 10% derate on its typical-only view, so every read is
registered next to its bank.

Power grid
~~~~~~~~~~

The block draws about 330 mA from each supply at 0.7 V (230 mW in sign-off's
power figure), and each of the 24 SRAMs 5.8 mW of that. The specification's
2.5% per rail is 17.5 mV.

* M1 and M2 rails, 18 nm, along every row.
* M9 straps 2.0 um wide, one of each supply every 6 um, 3 um apart, run to the
  die edge. M9 wider than 1 um needs 1 um of spacing, so 2.0 um is the widest
  strap at that step. Straps that ended at the core edge lost the stacks to
  the outermost rails.
* Via stacks from M2 to M9 where a strap crosses a rail of its supply, two cuts
  across at a 0.1 um cut pitch. Stacks as wide as the strap took 40% of the
  vertical tracks.
* M8 straps, 0.2 um, over every rail of their supply outside the SRAMs, join
  the M9 straps across the strip. Their vias to M9 are the stacks' own array
  of two cuts, so that the two arrays coincide. A wider array clashed with the
  stacks' cuts where a strap crosses an SRAM's edge.
* The SRAMs' supply pins are M4 bars across the macro. Each M9 strap that
  crosses an SRAM reaches every bar of its supply by a stack of two cuts.

The grid is fed from bumps on the M9 straps, a checkerboard of 6 rows by 24
columns over the die with the supply changing from cell to cell, which gives
72 bumps of each supply and a bump of each supply at both ends of the strip.
The drop follows the current per bump. With the grid above, sign-off's drop on
the routed layout was 4.10% (VDD) and 7.27% (VSS) with 30 and 18 bumps, 3.26%
and 3.44% with 45 of each, and 2.33% and 2.25% with 72 of each (98d51a1; runs,
grid clean). M8 straps over the SRAM bars with stacks along their length gave
more drop at the SRAMs in the same runs and were not taken. The integration
notes give the bump map that the package must provide (bump map).
