Integration notes
=================

Urchin-DCA is placed as one hard block in the strip between the root complex
and the mesh agent row. These notes give what chip integration needs beyond the
interface document. The block is not signed off yet; the README lists what is
open.

Frozen database
---------------

The frozen database is the build of commit 56aa5d6: ``make`` on a clean
checkout of it, or of any later commit that leaves rtl/, constraints/, tools/
and the flow's stage scripts and settings as they are, rebuilds the same
routed database into ``build/urchin_dca/``. It holds the mended tracker, so
its netlist, placement and routes differ from those of releases 1.0 and 1.1
(the builds of ac50d8b and 5ceaf6d). Its own sign-off configuration is
``signoff/urchin_dca.toml``. The late kit update is taken as an ECO on that
database (``make eco``, kit-update notes), with the configuration
``signoff/urchin_dca_eco.toml``. Neither database is signed off; the README
lists what is open.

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
* Signals use M1 to M7. Power is on M9 straps 4 um wide, one of each supply
  every 12 um, fed from the bumps above the block, with thin M8 straps on
  every rail between them across the band and the centre column, and on every
  SRAM supply bar along the SRAM rows (plan, power grid).

Bump map
~~~~~~~~

The block takes both supplies from bumps over it, on its M9 straps, and has
no supply pins at its edges. The package must provide:

==================  ==========================================================
item                requirement
==================  ==========================================================
bumps               24 VDD and 24 VSS
arrangement         a checkerboard of 4 rows by 12 columns over the die, the
                    supply changing from each cell to the next; the lower-left
                    cell is VDD
cell                39.357 um along the strip, 30.308 um across it
layer               M9, the block's top metal
position            each bump at its cell's centre height, on the M9 strap of
                    its supply nearest the cell's centre (straps of one supply
                    every 12 um)
==================  ==========================================================

Each supply then has a bump at the west end of every second row and at the
east end of the others. The list of sites is in the power section of the
sign-off configuration (signoff/urchin_dca.toml). On the grid of 6 um straps,
72 bumps of each supply (a 6 by 24 checkerboard) gave 2.33% on VDD and 2.25%
on VSS, 45 of each 3.26% and 3.44% (runs, grid clean); the README gives the
drop of the frozen layout with this map.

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

Hand-off views
--------------

``make handoff`` writes the views of two layouts, each into a folder of its
own: ``build/handoff/frozen/`` from the frozen routed database and
``build/handoff/eco/`` from the ECO stage's database on the patched kit. One
recipe makes both. Its arguments are the database folder, the extraction rules,
the Liberty folder and the LEF folder, and the output folder is named after the
call (``make handoff-frozen`` and ``make handoff-eco`` run one call each).

=======================  =====================================  ==================================================
call                     database folder                        rules, Liberty and LEF
=======================  =====================================  ==================================================
``handoff-frozen``       ``HANDOFF_SOURCE_DIR``, by default     the kit as installed
                         this checkout's ``build/urchin_dca/``
``handoff-eco``          ``HANDOFF_ECO_SOURCE``, by default     ``build/kit_eco/`` (``make kit-eco``): the patched
                         ``build/eco/``                         rules, Liberty and cell LEF
=======================  =====================================  ==================================================

The frozen folder must hold the router's ``11_finish.odb`` and ``final.def``,
and the ECO folder the ECO stage's ``eco.odb`` and ``eco.def``. The file names
are variables too (``HANDOFF_DB_FILE``, ``HANDOFF_DEF_FILE``,
``HANDOFF_ECO_DB_FILE`` and ``HANDOFF_ECO_DEF_FILE``), as are the ECO call's
rules, Liberty and LEF folders (``HANDOFF_ECO_RULES``, ``HANDOFF_ECO_LIB_DIR``
and ``HANDOFF_ECO_LEF_DIR``). The SRAM's views and the technology LEF always
come from the installed kit. No view is committed.

Every folder holds the same views:

==============================  ===================================================================
file                            contents and source
==============================  ===================================================================
``urchin_dca.gds``              the final DEF streamed with the cells' layouts by the flow's own
                                merge script. The kit has no drawn SRAM, so each SRAM cell holds
                                the pins (drawing and pin layers, with labels) and the outline of
                                the macro's LEF. The LEF's obstructions are not drawn, and the
                                block is the only top cell.
``urchin_dca.lef``              the router's abstract of the routed database. Signal pins are on
                                M4 to M7 at the edges, ``VDD`` and ``VSS`` are pins on the M9
                                straps, and obstructions cover M1 to M8. M8 is obstructed as well,
                                because the block's own M8 straps lie there. The implant layers and
                                the M9 band over the supply pins are taken out of the obstructions.
``urchin_dca_SS.lib``,          timing models, one tool run per corner, from the functional SDC
``_TT.lib``, ``_FF.lib``        without its ``set_driving_cell`` line and on the extracted
                                parasitics. Each arc includes the clock's insertion delay inside the
                                block. Path exceptions with ``-through`` or ``-to`` are left out of
                                the model, so it may be tighter than the block.
``urchin_dca.v``                netlist without physical cells (fill, decap and tap cells left out)
``urchin_dca_physical.v``       netlist with every cell and the supply connections
``urchin_dca_SS.spef``,         parasitics extracted from the final DEF with the call's rules. The
``_TT.spef``, ``_FF.spef``      rules hold one process corner, so the three files are the same
                                extraction, and the corners differ only in their Liberty.
``func.sdc``, ``shift.sdc``     the two modes' constraints as signed off (they source sign-off's
                                helper for the mean clock arrival)
``timing/``                     setup and hold paths of each mode at SS, TT and FF on the SPEF, and
                                for each interface its external delays and worst slack
                                (``MODE_CORNER_ports.txt``)
``timing_summary.txt``          WNS, TNS and failing endpoints of every mode, corner and check
``models.txt``                  clock to output of a few outputs in each timing model
``drop_report.txt``, ``drop/``  static drop of each rail with its ten worst points, the voltage of
                                every node, and the power that the analysis used
``ring_map.rst``, ``.json``,    the register ring's map, written from the RTL (below)
``.csv``
``times_table.txt``             the time each view took to build
==============================  ===================================================================

The timing reports and the drop report are the flow's own figures. The
figures that count are sign-off's (its slack and ir groups): only those are
signed off, and the README gives the latest.

The parasitics are extracted outside the router, because the router refuses to
extract a layout that holds shorts. The timing models, reports and the drop
analysis then run in the router on the extracted SPEF.

The drop analysis runs at TT with the functional SDC. Each bump site of the
sign-off configuration is a 2 um square source on M9 (``HANDOFF_BUMP_SIZE``),
at 0.7 V for ``VDD`` and 0 V for ``VSS``. The kit gives M8 and M9 no
resistance, so both take the resistance of the extraction rules. The currents
come from the default switching activity and the SRAM's Liberty, not from
sign-off's workload, so the figures differ from sign-off's.

The register ring's map lists every register that the ring reaches, with its
address, fields, access, reset value and what it feeds or counts.
``scripts/ring_map.py`` reads all of it from the RTL: the address decode of the
configuration block, the read word and write data, the reset branches, and the
connections up to the logic that reads each register. ``make check-ring-map``
compares the map with the register table of the interface document
(Registers), including every field boundary, and runs in CI. Where the document
splits an RTL field into named parts (slice and push, page and handle), the
parts must tile the field exactly. Register names are the RTL's own in
capitals, except two decodes whose names are shorter (``control`` is
``LEARN_CTRL``, ``table`` is ``RING_TABLE``).

What integration supplies
-------------------------

* The bump map above (Bump map).
* The clocks. ``clk`` and ``rr_clk`` arrive at their pins as in Clocks and
  resets above. The timing models already hold the insertion delay inside the
  block, so the top balances the block's clock pins against its own registers
  with the models' figures.
* The resets, as in Clocks and resets above.
* The port budgets. The top must meet the external delays of the port budgets
  above, with inputs driven like ``BUFx4_ASAP7_75t_R`` and outputs loaded with
  5 fF. The timing models leave the driver out, so the top's own driver is
  timed in its place.
* The drop budget. The block's drop is judged from ideal sources at its bump
  sites against the specification's limit of 2.5% per rail, so the drop of the
  package and of the top's grid ahead of the bumps comes on top of it and must
  be budgeted by integration.
