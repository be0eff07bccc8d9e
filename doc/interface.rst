Urchin-DCA interface
====================

This document gives what is seen at the block's ports and registers. The
function behind them is in the specification (Urchin-DCA specification).

Ports
-----

``P`` and ``M`` run from 0 to 3, ``S`` from 0 to 1. Every port is registered
at the pins, except the clocks, the resets and the test inputs.

==================  =====  ===========  ======  ==================================================
port                dir    width        clock   meaning
==================  =====  ===========  ======  ==================================================
``clk``             in     1                    fabric clock, 740 ps
``rst_n``           in     1            async   fabric reset, active low
``rpP_valid``       in     1            clk     root port P offers a write
``rpP_addr``        in     46           clk     line address (byte address bits 51:6)
``rpP_data``        in     512          clk     line data, byte ``i`` in bits ``8i+7:8i``
``rpP_be``          in     64           clk     byte enables
``rpP_qh``          in     11           clk     queue handle
``rpP_ready``       out    1            clk     the write is accepted at an edge where valid and ready are high
``msM_valid``       out    1            clk     a write is injected at stop M, one cycle
``msM_addr``        out    46           clk     line address
``msM_data``        out    512          clk     line data
``msM_be``          out    64           clk     byte enables
``msM_slice``       out    7            clk     destination slice
``msM_push``        out    1            clk     push the line to the L2 of the slice's core
``msM_tag``         out    7            clk     tag to return with the ack
``msM_credit``      in     1            clk     one credit returned per cycle high
``msM_ack_valid``   in     1            clk     one write acknowledged
``msM_ack_tag``     in     7            clk     its tag
``snS_valid``       in     1            clk     a core read request
``snS_addr``        in     46           clk     its line address
``snS_core``        in     7            clk     the reading core
``rr_clk``          in     1                    register ring clock, 4.0 ns
``rr_rst_n``        in     1            rr_clk  ring reset, active low, synchronous
``rr_in_valid``     in     1            rr_clk  packet present
``rr_in_op``        in     2            rr_clk  packet kind
``rr_in_hop``       in     4            rr_clk  hops left to the addressed node
``rr_in_addr``      in     16           rr_clk  register address
``rr_in_data``      in     64           rr_clk  write or read data
``rr_out_*``        out    as inputs    rr_clk  the same fields, leaving on the east edge
``scan_en``         in     1                    scan shift enable
``test_mode``       in     1                    bypasses the synchronizers
``scan_in``         in     17                   chain inputs, chain 16 in ``rr_clk``
``scan_out``        out    17                   chain outputs
==================  =====  ===========  ======  ==================================================

An offer on a root port may change or be withdrawn at any edge at which it is
not accepted.

Mesh stop handshake
~~~~~~~~~~~~~~~~~~~

``msM_valid`` is high for one cycle per write and has no back-pressure. The
block injects only while it holds a credit of that stop; it starts with 16
after a fabric reset. The stop returns each credit by one cycle of
``msM_credit`` and acknowledges each write once, with its tag, on any stop's
ack port and in any order.

Register ring packets
~~~~~~~~~~~~~~~~~~~~~

======  ===========  ===================================================
op      name         meaning
======  ===========  ===================================================
0       read         request: read the register at ``addr``
1       write        request: write ``data`` to the register at ``addr``
2       response     the answer to a request; ``data`` holds read data,
                     or the request's data, as sent, for a write
3       error        the request was not carried out: unmapped address,
                     or the fabric is in reset
======  ===========  ===================================================

A request with ``hop`` equal to zero is consumed by this node. A request with
a non-zero ``hop`` leaves with ``hop`` less one. Responses and errors pass
unchanged. A response leaves with ``hop`` zero and the request's ``addr`` in
the first cycle in which no packet is passing through. Every packet leaves two
``rr_clk`` cycles after it enters. A request for this node that arrives while an
earlier one is still outstanding breaks the one-request rule and is dropped
without a response. The ``rr_out`` fields other than ``rr_out_valid`` are
undefined while ``rr_out_valid`` is low.

Registers
---------

Addresses are 16-bit word addresses of 64-bit registers. Bits not listed read
as zero and are ignored on write. The access codes are RW, read and write; RO,
read only; and WC, a counter that a write clears, whatever its data, and a read
does not.

==============  ======================  ======  =============  ==============================================
address         name                    access  reset          fields
==============  ======================  ======  =============  ==============================================
0x0000-0x007F   ``SLICE_MAP[c]``        RW      ``{0, c}``     6:0 slice, 7 push, for core ``c``
0x0100          ``LEARN_CTRL``          RW      0x103          3:0 threshold, 8 learner enable
0x0200          ``SNOOP_DROPS``         WC      0              31:0 snoops dropped for a bank conflict
0x0201          ``HIT_DROPS``           WC      0              31:0 hits dropped with the hit queue full
0x0202          ``LEARN_WAITS``         WC      0              31:0 cycles the learner waited for an idle bank
0x0203          ``STRAY_ACKS``          WC      0              31:0 acks ignored at a count of zero
0x0204          ``RETRAINS``            WC      0              31:0 affinity words written by the learner,
                                                               one per word, whatever the replicas
0x0205          ``RING_HITS``           WC      0              31:0 snoops that hit the ring table
0x0300          ``STATUS``              RO      0              0 init sweep done
0x1000-0x17FF   ``RING_TABLE[i]``       RW      0 (by sweep)   39:0 page, 50:40 queue handle, 63 valid
==============  ======================  ======  =============  ==============================================

WC counters saturate at all ones, and events in the cycle of the clear are
lost. A write to ``STATUS`` is answered normally and changes nothing. Any other
address gives an error response. Every error response carries the request's
data. With the learner disabled, hits already queued are processed but not
written. ``RING_TABLE[i]`` is ring-table entry ``i``, which the learner finds
for a page whose ring-page hash is ``i``. A ring-table access waits while the
init sweep runs. The candidate becomes the current core when its confidence
reaches or passes the threshold; with the learner disabled, hits are counted
and no entry changes.

Requests that meet
------------------

=================================================  ==================================================
case                                               outcome
=================================================  ==================================================
two ports, one handle, one target, one cycle       both use one entry. When the queue holds an
                                                   entry, the stop takes them in successive cycles,
                                                   lower port first on the first grant, then in
                                                   round-robin order. When it holds none, the port
                                                   that comes first in the take order takes an
                                                   entry, and the other write leaves two cycles
                                                   after it
two ports, one handle, different targets           a write allowed in the previous cycle goes
                                                   first, and otherwise the first in round-robin
                                                   order after the entry's owner (plan, Tracker).
                                                   For a queue without an entry, the port that
                                                   comes first in the take order goes first. The
                                                   other write waits for the count to reach zero
new queue's write, and a write of a queue whose    the new queue can take the paused queue's entry
entry is at zero on another port one edge later    when no entry that was never given is free. The
                                                   later write then takes another free entry, and
                                                   both leave six cycles after their accept
learner write and port lookup on one bank          the port reads; the learner waits for an idle
                                                   cycle and counts the wait
software write and snoop lookup on one ring bank   software goes first; the snoop is dropped and
                                                   counted in ``SNOOP_DROPS``
both snoop feeds on one ring bank                  feed 0 is looked up; feed 1 is dropped and counted
slice-map write and a lookup of that core          the lookup in the same cycle sees the old value
ack and commit on one entry in one cycle           both count; the count changes by the difference
ack to an entry whose count is zero                ignored, counted in ``STRAY_ACKS``
learner update and a port holding the entry        the held entry is updated with its replica; a
                                                   write already past its lookup keeps the old target
learner write pending on some replicas             each replica takes the word in the first cycle
                                                   in which its port leaves the bank idle (a reuse
                                                   leaves it idle). Until then that port's lookups
                                                   get the old entry, so one queue's writes on two
                                                   ports can carry different targets, and the
                                                   tracker orders them as in a migration. The
                                                   learner takes no other hit meanwhile.
software ring-table write after a snoop's read     the snoop keeps the entry it read. A hit on it
                                                   is queued with the old handle and can retrain
                                                   that queue after the write is answered. A snoop
                                                   that reads the bank after the write sees the new
                                                   entry.
ring request during a fabric reset                 error response
ring packets during a ring reset                   dropped; no response for a request in progress
writes offered during a fabric reset or sweep      not accepted (``rpP_ready`` low)
=================================================  ==================================================

Software can't see when a hit of a rewritten ring-table entry has been used.
Clearing the learner enable in ``LEARN_CTRL`` before the write keeps later hits
out of the hit queue and keeps queued ones from being written, but a word
already computed is still written into all four replicas, and no register
shows when that is done. The order of writes is not affected, only the
affinity entry of the old queue.

No port accepts a transfer while the logic behind it is in reset: ``rpP_ready``
is low from one edge before the fabric logic enters reset until the init sweep
ends, ``msM_valid`` is low during reset, and the ring node takes no packet
while ``rr_rst_n`` is low.
