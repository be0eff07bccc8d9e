Integration notes
=================

Urchin-DCA is placed as one hard block in the strip between the root complex
and the mesh agent row. These notes give what chip integration needs beyond the
interface document. The block is not signed off yet; the README lists what is
open.

Placement and pins
------------------

* The outline is a 4:1 strip, die 472.284 by 121.230 um and core 467.964 by
  116.910 um at 56% starting utilization, fixed at RTL freeze (RTL of commit
  465449c).
* Root-port pins lie on the south edge, ports 0 to 3 from west to east, each
  over its own quarter. Mesh-stop pins lie on the north edge in the same order.
  Snoop pins and ``clk`` sit at the north edge's centre.
* Ring inputs, ``rr_clk``, ``rr_rst_n`` and the scan inputs are on the west
  edge; ring outputs and the scan outputs are on the east edge, so blocks chain
  along the ring without crossing.
* Signals use M1 to M7. Power is on M9 straps, fed from the bumps above the
  block, with thin M8 straps between them across the band and the centre
  column (flow settings, power grid).

Bump map
~~~~~~~~

The block takes both supplies from bumps over it, on its M9 straps, and has
no supply pins at its edges. The package must provide:

==================  ==========================================================
item                requirement
==================  ==========================================================
bumps               72 VDD and 72 VSS
arrangement         a checkerboard of 6 rows by 24 columns over the die, the
                    supply changing from each cell to the next; the lower-left
                    cell is VDD
cell                19.678 um along the strip, 20.205 um across it
layer               M9, the block's top metal
position            each bump at its cell's centre height, on the M9 strap of
                    its supply nearest the cell's centre (VDD straps at
                    x = 6.66 + 6k um, VSS straps at x = 3.66 + 6k um)
==================  ==========================================================

Each supply then has a bump at the west end of every second row and at the
east end of the others. The list of sites is in the power section of the
sign-off configuration (signoff/urchin_dca.toml). With this map the static drop
is 2.33% on VDD and 2.25% on VSS, within the specification's 2.5%. A sparser
map does not meet it: 45 bumps of each supply gave 3.26% and 3.44%.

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
``test_mode`` bypasses the synchronizers.

``make scan-sim`` shifts a random stream through every chain of a stitched
netlist, with ``test_mode`` and ``scan_en`` held high and both clocks at
100 MHz, for the longest chain plus 200 cycles. Each scan output must carry the
stream delayed by exactly the chain's length, in the polarity of the chain's
path, and no unknown bit once the chain has been flushed. The lengths come from
the clock domains of the scan flip-flops and the stitch rule: the ``clk`` flops
are cut into 16 bands of equal count with the last band taking the rest, and
every ``rr_clk`` flop is in chain 16. The placed netlist of commit 1eafda4 gives
these chains, all of which shift as expected:

==========  =======  ===========
chain       length   polarity
==========  =======  ===========
0 to 14     1,966    as shifted
15          1,954    as shifted
16          265      inverted
==========  =======  ===========

``make four-state-sim`` holds ``rst_n`` and ``rr_rst_n`` low for 32 ``clk``
cycles with both clocks running and the other inputs at zero, releases them
and runs 600 ``clk`` cycles, which takes the init sweep to its end. At every
rising edge of either clock after its reset is released, ``rpP_ready``,
``msM_valid`` and ``rr_out_valid`` must be 0 or 1. ``scan_out`` is left out,
because in functional mode the netlist drives it from the last flop of each
chain, which holds data and has no reset. ``msM_push``, ``msM_tag``,
``rr_out_op`` and ``rr_out_hop`` are checked only while their valid is high,
because they are undefined otherwise. Note that ``rr_out_op`` carries an
unknown error bit until the first response, in the RTL as well. With idle
inputs no valid rises, so those fields go unchecked in this run. Every
``rpP_ready`` must also be high at the end of the run. The check runs on the RTL
and on the netlist, and both pass.

Both checks run the netlist at zero delay from unknown register contents, with
the kit's cell models (LVT and SLVT cells take the RVT models).
