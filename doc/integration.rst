Integration notes
=================

Urchin-DCA is placed as one hard block in the strip between the root complex
and the mesh agent row. These notes give what chip integration needs beyond the
interface document. The block is not signed off yet; the README lists what is
open.

Placement and pins
------------------

* The outline is a 4:1 strip, core 471.0 by 118.0 um at 56% starting
  utilization (run commit-lag). It is not frozen until RTL freeze.
* Root-port pins lie on the south edge, ports 0 to 3 from west to east, each
  over its own quarter. Mesh-stop pins lie on the north edge in the same order.
  Snoop pins and ``clk`` sit at the north edge's centre.
* Ring inputs, ``rr_clk``, ``rr_rst_n`` and the scan inputs are on the west
  edge; ring outputs and the scan outputs are on the east edge, so blocks chain
  along the ring without crossing.
* Signals use M1 to M7. Power is on M9 straps, fed from the bumps above the
  block; the grid has no M8 straps (flow settings, power grid).

Clocks and resets
-----------------

* ``clk`` is 740 ps and ``rr_clk`` 4.0 ns, asynchronous to each other. Each
  has its own tree inside the block.
* ``rst_n`` is asynchronous and synchronized inside. The mesh stops must share
  the fabric reset, because the acks and credits of writes injected before a
  fabric reset are never expected back.
* ``rr_rst_n`` must be synchronous to ``rr_clk`` and meet the ring's 2.0 ns
  input budget.

Port budgets
------------

=================  =================  ==========================
interface          input              output
=================  =================  ==========================
root ports         335 ps             300 ps (``rpP_ready``)
mesh stops         330 ps             300 ps
snoop feeds        370 ps
register ring      2.0 ns on rr_clk   2.0 ns on rr_clk
shift mode         3.0 ns             3.0 ns
=================  =================  ==========================

Budgets count from the mean clock arrival at the block's registers. Inputs are
driven by ``BUFx4_ASAP7_75t_R`` and outputs drive 5 fF.

Memories
--------

The 24 ``fakeram_256x64`` macros have typical timing views only, so every path
through them is an estimate with a 10% derate. Simulations must name the
project's own model of the macro (model/fakeram_256x64.v), in which a write
replaces the word; the kit's model ORs it into the old word.

Test
----

Scan has 17 chains: 16 on ``clk`` and chain 16 on ``rr_clk``. The scan
flip-flops have only an inverted output, so each chain inverts at every flop.
``test_mode`` bypasses the synchronizers. The scan shift simulation that would
prove each chain end to end is not written yet.
