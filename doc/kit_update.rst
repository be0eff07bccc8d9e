Late kit release
================

Urchin-DCA is closed and frozen on the ASAP7 kit as installed. The foundry's
late release arrives after closure, and we take it as an ECO on the frozen
routed database. The installed kit is never edited. A script applies the
release to a copy of the files that change, under ``build/kit_eco/``, each time
the build runs.

What the release changes
------------------------

* A revised first-metal decomposition check bans every cell with the xp33
  drive in all three thresholds (R, L and SL), and the full-adder, half-adder
  and majority cells.
* A tighter overlay specification raises wire capacitance per unit length by
  12% on M1 to M3 and by 6% on M4 and M5. Resistance does not change.

The background is in Multiple-Patterning Optimizations for the Long Run
(sections "Variability in LELE Lithography" and "Guidelines for BEOL with LELE
DPL"). When the two masks of a layer shift against each other, the space to a
neighbour of the other color changes, and the coupling and ground capacitance
change with it. Dense first-metal layouts in complex cells are the hardest to
color (same document, "Results – 22nm Cell/Macro M1 Layouts"). Beyond that,
the document is background only.

Applying it
-----------

``make kit-eco`` runs ``scripts/kit_update.py``, which reads the kit under
``$FLOW_HOME/platforms/asap7`` and writes the following files. The same input
always gives byte-identical output, because the gzip headers carry no time
stamp.

==============================  ===================================================
file                            change
==============================  ===================================================
``rcx_patterns.rules``          capacitance of M1 to M5 wires scaled
``setRC.tcl``                   layer capacitance of M1 to M5 and the averaged
                                signal and clock estimates scaled
``lef/asap7sc7p5t_28_*.lef``    banned macros removed (R, L, SL)
``lib/*.lib[.gz]``              banned cells removed from the AO, INVBUF, OA,
                                SIMPLE and SEQ Liberty files at SS, TT and FF
                                for R, L and SL (45 files)
``banned_cells.txt``            dont-use list, one master a line (105)
``summary.txt``                 the summary that the script prints
==============================  ===================================================

The output keeps the kit's file names, so a flow can point its Liberty and LEF
paths at the copy without other changes. The kit also has an SRAM-threshold
flavor of the cells, which we do not use, so we do not patch it.

Extraction rules
~~~~~~~~~~~~~~~~

Each OpenRCX table belongs to one wire layer, the ``N`` in ``Metal N OVER``,
``UNDER``, ``OVERUNDER`` or ``DIAGUNDER``. Each row gives the spacing, the
coupling capacitance to the neighbours on the same layer, the ground and
fringe capacitance to the layers or substrate above and below, and the
resistance. We take the capacitance of a layer to be both capacitance columns
of every table of that layer. Both columns are multiplied by 1.12 for M1 to
M3 and by 1.06 for M4 and M5. The spacing and resistance columns stay as
installed, as do the ``RESOVER`` tables, which hold resistance only.

The tables of M6 and above are not changed, even where the plane below is M4
or M5 (``Metal 6 OVER 5``, for example). The release speaks of wires on M1 to
M5, and the overlay of those layers moves the edges of their own wires. As a
result, the coupling between an M5 wire and an M6 wire above it is raised when
seen from the M5 wire (``Metal 5 UNDER 6``) but not when seen from the M6 wire.

=====  =======  =========  ====  =====  =========  ====
layer  factor   DIAGUNDER  OVER  UNDER  OVERUNDER  rows
=====  =======  =========  ====  =====  =========  ====
M1     1.12     4          1     8      0          160
M2     1.12     4          2     7      7          244
M3     1.12     4          3     6      12         304
M4     1.06     4          4     5      15         340
M5     1.06     4          5     4      16         352
=====  =======  =========  ====  =====  =========  ====

That is 115 tables and 1,400 rows in all (empty tables are not counted). We
compared the patched file with the installed one line by line. Every changed
value is 1.12 or 1.06 times the installed value, within the rounding of the six
digits that the file holds.

Estimates
~~~~~~~~~

``setRC.tcl`` sets the per-layer values that placement and global routing use.
The M1 to M5 capacitances are scaled by the same factors. The averaged
``set_wire_rc`` values stand for a mix of layers, so we scale each by the
ratio of the summed layer capacitance after and before the patch. Signals use
M1 to M7 (x1.0609) and clocks use M4 to M7 (x1.0317).

Banned cells
------------

A cell is banned when its name contains ``xp33_``, or when it is ``FAx*``,
``HAx*``, ``MAJx*`` or ``MAJIx*``. We searched the library for other adder or
majority families and found none, and the XOR2 and XNOR2 cells stay legal.
Every threshold has the same 35 cells, so 105 masters are banned:

* 30 xp33 cells: ``A2O1A1I``, ``AOI21``, ``AOI22``, ``AOI222``, ``AOI31``,
  ``AOI311``, ``AOI32``, ``AOI321``, ``AOI33``, ``AOI331``, ``AOI332``,
  ``AOI333``, ``INV``, ``NAND2``, ``NAND3``, ``NOR2``, ``NOR3``, ``O2A1O1I``,
  ``OAI21``, ``OAI22``, ``OAI222``, ``OAI31``, ``OAI311``, ``OAI32``,
  ``OAI321``, ``OAI322``, ``OAI33``, ``OAI331``, ``OAI332``, ``OAI333``.
* 5 adder and majority cells: ``FAx1``, ``HAxp5``, ``MAJIxp5``, ``MAJx2``,
  ``MAJx3``.

The patched LEF makes a DEF with a banned instance fail to read (ODB-0421).
OpenSTA only warns about the missing Liberty cell and links it as a black box,
so the Liberty copy alone does not stop a run. For that reason,
``scripts/check_banned.py`` lists every banned instance in a DEF or a
structural netlist and exits with 1 when it finds one. ``make
check-banned-selftest`` runs it on three hand-written cases. The case
``tests/cases/banned_none.def`` must pass. ``tests/cases/banned_one.def`` holds
one ``OAI21xp33_ASAP7_75t_SL`` next to its legal ``xp5`` twin, and
``tests/cases/banned_one.v`` holds the same cell in a netlist. The check must
fail on both and name exactly that instance.

Replacements in the ECO
-----------------------

Twelve xp33 cells have a legal drive of the same function. Every other banned
cell is replaced by a small group of legal gates. A replacement keeps the
threshold of the cell that it replaces. Widths are in um and are the same in
all three thresholds.

===============  ================================  ======  =====
banned           replacement                       before  after
===============  ================================  ======  =====
``AOI21xp33``    ``AOI21xp5``                      0.270   0.270
``AOI22xp33``    ``AOI22xp5``                      0.324   0.324
``AOI31xp33``    ``AOI31xp67``                     0.324   0.702
``INVxp33``      ``INVxp67``                       0.162   0.162
``NAND2xp33``    ``NAND2xp5``                      0.216   0.216
``NAND3xp33``    ``NAND3x1``                       0.270   0.594
``NOR2xp33``     ``NOR2xp67``                      0.216   0.324
``NOR3xp33``     ``NOR3x1``                        0.270   0.594
``O2A1O1Ixp33``  ``O2A1O1Ixp5``                    0.324   0.432
``OAI21xp33``    ``OAI21xp5``                      0.270   0.270
``OAI22xp33``    ``OAI22xp5``                      0.324   0.324
``OAI31xp33``    ``OAI31xp67``                     0.324   0.702
``A2O1A1Ixp33``  ``AO21x1`` into ``NAND2xp5``      0.324   0.540
``AOI222xp33``   ``AO222x2``, ``INVx1``            0.540   0.810
``AOI311xp33``   ``AO31x2`` into ``NOR2xp67``      0.378   1.188
``AOI321xp33``   ``AO32x1`` into ``NOR2xp67``      0.432   0.756
``AOI32xp33``    ``AO32x1``, ``INVx1``             0.378   0.594
``AOI33xp33``    ``AO33x2``, ``INVx1``             0.432   0.702
``AOI331xp33``   ``AO331x1``, ``INVx1``            0.486   0.702
``AOI332xp33``   ``AO332x1``, ``INVx1``            0.540   0.756
``AOI333xp33``   ``AO333x1``, ``INVx1``            0.594   0.810
``OAI222xp33``   ``OA222x2``, ``INVx1``            0.540   0.810
``OAI311xp33``   ``OA31x2`` into ``NAND2xp5``      0.378   1.026
``OAI32xp33``    ``OR3x1`` into ``OAI21xp5``       0.378   0.594
``OAI321xp33``   ``OR3x1`` into ``OAI211xp5``      0.432   0.648
``OAI322xp33``   ``OR3x1`` into ``OAI221xp5``      0.486   0.702
``OAI33xp33``    ``OA33x2``, ``INVx1``             0.432   0.702
``OAI331xp33``   ``OA331x1``, ``INVx1``            0.486   0.702
``OAI332xp33``   ``OA332x1``, ``INVx1``            0.540   0.756
``OAI333xp33``   ``OA333x1``, ``INVx1``            0.594   0.810
``MAJx2``        ``AO222x2``                       0.486   0.648
``MAJx3``        ``AO222x2``                       0.540   0.648
``MAJIxp5``      ``AO222x2``, ``INVx1``            0.378   0.810
``HAxp5``        ``NAND2xp5``, ``XNOR2xp5``        0.486   0.702
``FAx1``         ``XOR2xp5``, ``XNOR2xp5``,        0.756   1.296
                 ``AOI22xp5``
===============  ================================  ======  =====

Some connections need care:

* "X into Y" means that X drives one input of Y and the remaining input of Y
  takes the last input of the banned cell. ``A2O1A1I`` is
  ``!(((A1 & A2) | B) & C)``, so ``AO21x1`` takes A1, A2 and B, and
  ``NAND2xp5`` takes its output and C. In the three ``OAI3xx`` rows, ``OR3x1``
  takes A1 to A3 and feeds the B input of ``OAI21xp5`` or ``OAI211xp5`` (the
  C input of ``OAI221xp5``).
* ``AOI331xp33`` has a pin C1 where ``AO331x1`` has C.
* A majority is ``AO222x2`` with its pairs wired as (A, B), (B, C) and (A, C).
  ``MAJx3`` loses one drive step, so a heavy load also needs a buffer.
* The adder outputs are inverted (``CON``, ``SN``). For ``HAxp5``, CON comes
  from ``NAND2xp5`` and SN from ``XNOR2xp5``. For ``FAx1``, ``XOR2xp5`` makes
  A ^ B once, ``XNOR2xp5`` of that and CI gives SN, and ``AOI22xp5`` of
  (A, B) and (CI, A ^ B) gives CON.

The ECO reads the table from ``eco/replacements.txt``, one cell a line with
its pins. ``make eco-replacements`` proves every group against the Liberty
functions of the installed kit (the banned cell) and of the patched copy (the
group), with an exhaustive truth table, in all three thresholds, and checks
that every banned master has a group and that each net inside a group has one
driver. It passes all 105. ``make eco-replacements-case`` wires the full
adder's ``AOI22xp5`` to A in place of A ^ B, and the proof must fail on
exactly the three ``FAx1`` groups.

Most of the xp5 and xp67 replacements fall under the stock platform's
``*xp*_ASAP7*`` dont-use pattern. The ECO must therefore place them by name,
because repair will not pick them. A decomposition grows by up to 0.81 um
(``AOI311xp33``), which is why the implementation plan (ECO readiness) keeps
room in the placement.

The ECO
-------

``make eco`` takes the frozen routed database of ``FROZEN_DIR`` (by default
the build of the same checkout) and writes ``build/eco/``. It reads the frozen
build and never rebuilds it, so the frozen database can be another commit's.
The ECO starts from ``11_finish.odb`` rather than ``10_detail_route.odb``,
because that is the database whose DEF and GDS were signed off. Its fill has
to come out before any cell can move and goes back at the end, which the
finish stage would do anyway. The frozen ``final.def`` and synthesized
netlist are copied to ``build/eco/frozen/`` as the reference of the ECO's
sign-off.

``eco/late_clocks.tcl`` and ``eco/eco.tcl`` run in the router with the
patched LEF and Liberty, the SRAM's views and the patched ``setRC.tcl``. The
first is a run of its own, so that its extraction leaves the ECO's repair on
global-route parasitics. The steps are these:

#. The frozen route is extracted with the patched rules, shorts and all. Port
   registers (every register on a timing path from or to a data or scan port)
   must be clocked within 5% of the period (37 ps) of the mean arrival. For
   every port register that arrives more than 20 ps after the mean at SS,
   its clock path is followed up to the port, and a net on that path that is
   longer than 1.25 times its pin span plus 25 um, which the frozen route
   took around the crowding, is listed in ``build/eco/late_clock_nets.txt``
   to be routed again within 1.2 times its span plus 10 um. The ECO proper
   starts from the frozen database again.
#. The fill and decap cells are removed, and global routing is built again
   for the incremental rounds.
#. Every banned instance is replaced by its group from the table. A group of
   one cell with the same pins swaps the master in place, and any other group
   takes the old cell's place and nets, with new nets inside. A cell whose
   output the banned cell left open is not built.
#. The new and resized cells are legalized while every other cell is locked.
   The wires of each net whose pins changed in instance, shape or place are
   removed, together with those of the clock nets chosen above, and global
   routing runs incrementally. Every clock net routed again is held to its
   frozen length (or to its bound), because the global router otherwise
   takes new clock routes around the crowding.
#. Slew and capacitance are repaired, and then hold, on global-route
   parasitics with the patched estimates. Every cell that repair does not add
   stays locked, because repair otherwise moved some 17,000 cells of the
   frozen placement to make room for hold buffers. The added cells are
   legalized and routed globally in a second incremental round.
#. The detailed router routes the changed nets and repairs what it can within
   its time limit. Fill and supply connections are added again.
#. The database, DEF and netlists are written, and timing is reported on the
   patched extraction rules (on global routes where extraction refuses the
   layout).

Setup is not repaired. On the global routes of the frozen layout, setup
repair ran for 16 minutes and was then taken back because it cost hold, as
it is in the flow's own global-route stage.

``build/eco/reports/eco_changes.txt`` lists the replaced cells by old and new
master, the cells that repair added, resized, removed or moved, each clock net
routed again with its pin span and its frozen and new length, and the count
of rerouted nets.

The ECO has its own checks:

==========================  ====================================================
target                      check
==========================  ====================================================
``check-banned-eco``        no banned instance in the ECO netlist and DEF
``check-frozen``            die area, rows, every pin and the place and
                            orientation of every SRAM equal to the frozen DEF
``check-frozen-case``       must fail on a copy with one SRAM moved, one
                            mirrored and one pin moved
``eco-equiv``               the frozen build's placed netlist equal to the RTL,
                            and the ECO netlist equal to it register by register
``eco-checks``              scan shift, four-state, port skew, SLVT share and
                            utilization on the ECO, with the two checks above
==========================  ====================================================

The ECO's sign-off configuration (``signoff/urchin_dca_eco.toml``) includes
the same locked limits. It takes the patched Liberty and extraction rules at
SS, TT and FF, and a frozen table that holds ports, pins, pin order, outline
and clock tree to the frozen DEF. The cell LEF stays the kit's, because
sign-off reads the frozen DEF with the same LEF and the patched one refuses its
banned masters (ODB-0092).
Its two goals without bounds record the changed cells and rerouted nets that
the frozen check counts.

Measurement
-----------

``make eco-measure ROUTED_DEF=...`` runs ``flow/eco_measure.tcl`` in
OpenROAD. It reads the routed DEF with the installed LEF and Liberty (all three
thresholds at SS and FF, and ``fakeram_256x64``), and the functional SDC with
propagated clocks (``ECO_SDC``, by default ``constraints/func.sdc``). It then
extracts the database twice, once with the installed rules and once with the
patched ones. Each SPEF is read for both corners. The cells are those of the
frozen database, banned ones included, so the difference between the two runs
is the cost of the capacitance alone. The cost of the replacement cells is not
included.

The outputs are placed in ``build/eco_measure/``:

====================  =========================================================
file                  contents
====================  =========================================================
``report.txt``        setup WNS and TNS at SS, hold WNS and TNS at FF for both
                      rule sets and their change, total net capacitance, and
                      banned instances by master
``*_setup_ss.txt``    worst setup paths at SS, for each rule set
``*_hold_ff.txt``     worst hold paths at FF, for each rule set
``installed.spef``    parasitics with the installed rules
``patched.spef``      parasitics with the patched rules
====================  =========================================================

We checked that the second extraction in one session replaces the first. A
fresh session that reads only the patched rules gives the same figures to the
hundredth of a picosecond.

Trial on the stock gcd design
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Before the Urchin-DCA database was routed, we tried the script on
the open flow's gcd design for ASAP7, routed in ``build/kit_test/``. That
design is built for the fast corner at 310 ps, so its slack at SS is far
negative, and only the changes mean anything.

========================  =========  ========  ======
figure                    installed  patched   change
========================  =========  ========  ======
net capacitance (fF)      113.4      126.0     x1.111
setup WNS at SS (ps)      -783.59    -788.87   -5.28
setup TNS at SS (ps)      -28506.0   -28765.7  -259.6
hold WNS at FF (ps)       28.75      28.30     -0.46
banned instances          32         32
========================  =========  ========  ======

The banned instances are 26 ``HAxp5_ASAP7_75t_R`` and 6 ``FAx1_ASAP7_75t_R``
from the flow's adder mapping. The extraction with the installed rules gives
the same total capacitance as the flow's own final SPEF.

On the frozen layout of c9f3d09
-------------------------------

The ECO of commit 9bd928b ran on the routed database of commit c9f3d09
(``make eco FROZEN_DIR=...``, 51 minutes on 4 threads), whose router rests at
128,312 markers (run kit-eco). It replaced the 20,801 banned instances of that
layout, 19,332 of them by a stronger drive in place and 1,469 by groups. Repair
then added 1,564 buffers for slew and capacitance and 3,075 hold buffers. The
wires of 35,042 nets were removed and routed again, and the router rested at
128,063 markers. The ECO's netlist and DEF hold no banned instance, its
outline, pins and SRAMs equal the frozen DEF's, and its netlist is proved
equal to the RTL in two steps (``make eco-equiv``).

``make eco-measure`` on the frozen ``final.def`` and on the ECO's ``eco.def``
(installed Liberty, functional mode):

==========  =========  ============  =============  ===========  ===========  ========
layout      rules      setup WNS SS  setup TNS SS   hold WNS FF  hold TNS FF  banned
==========  =========  ============  =============  ===========  ===========  ========
frozen      installed  -455.47 ps    -533,049.8 ps  -10.74 ps    -39.91 ps    20,801
frozen      patched    -468.20 ps    -609,711.0 ps  -10.13 ps    -32.10 ps    20,801
ECO         installed  -274.00 ps    -592,338.2 ps  -11.42 ps    -39.78 ps    0
ECO         patched    -279.29 ps    -682,201.5 ps  -11.19 ps    -33.96 ps    0
==========  =========  ============  =============  ===========  ===========  ========

On the frozen layout the patched rules cost 12.7 ps of setup WNS at SS and
raise net capacitance by 5.68%. The ECO's layout on the patched rules misses
setup by 279.3 ps, 188.9 ps less than the frozen layout, because the stronger
drives and the repair buffers take the place of the weak xp33 cells on long
wires. Hold at FF stays near -11 ps in all four. Neither route has converged,
so the figures bound the cost rather than measure it.

On the frozen layout of ac50d8b
-------------------------------

The frozen database is now the build of ac50d8b (12 um straps, cluster
registers; integration notes, frozen database). The same ECO script ran on
it in 56 minutes: 20,655 banned instances replaced, 4,766 buffers added by
repair, 34,960 nets rerouted, the router resting at 66,992 markers against
the frozen 73,203. No banned instance remains, the frozen check and both
equivalence steps pass. On the frozen ``final.def`` the patched rules cost
5.7 ps of setup WNS at SS (-214.9 to -220.7 ps in ``make eco-measure``'s own
extraction) and raise net capacitance by 5.63%. Sign-off on the ECO database,
run in part, gives setup -215 ps at SS on the patched rules against -257 ps
for the frozen layout on the installed ones (run kit-eco).

On the frozen layout of 5ceaf6d
-------------------------------

The frozen database moved to the build of 5ceaf6d, which adds M8 straps along
the SRAM rows and keeps every cell and signal route of ac50d8b. The ECO ran on
it again and gave the same counts, checks and equivalence as above. Its
partial sign-off passes lock, size, frozen, placement, structure, grid and
macros, and gives a drop of 3.32% and 3.29% (runs, SRAM-row straps). The
release cost was not measured again, since the cells and routes it reads are
those of ac50d8b.

On the frozen layout of 56aa5d6
-------------------------------

The frozen database is now the build of 56aa5d6, whose tracker has 36
entries. The ECO of 2019622 on it finds 2,024 port registers more than 20 ps
after the mean at SS and one detoured clock net behind them, which it
routes again at 124 um (286 um in the frozen route). It replaced 20,207
banned instances, added 3,853 buffers in repair and rerouted 33,740 nets; the
router rests at 41,246 markers against the frozen 40,240. No banned instance
remains (0 of 148,101 cells), the frozen check finds no miss and both
equivalence steps pass. Its partial sign-off passes size, placement,
structure, grid, macros, equiv, crossings, power, corners and frozen, and
gives setup -245.3 ps at SS and hold -17.7 ps at FF on the patched rules,
against -187.7 ps and -29.7 ps for the frozen layout on the installed ones,
36 slew misses, one open net and port skew +45.7 ps at SS (runs, ECO port
skew). The release cost was not measured again on this layout.

On the frozen layout of 6a3f044
-------------------------------

The frozen database is now the build of 6a3f044, with the mended free pick,
a clock tree without non-default rules and the route stage's clock-detour
step. The ECO finds 3,090 port registers more than 20 ps after the mean at
SS and five clock nets behind them over 1.25 times their span plus 25 um,
which it routes again at their former lengths (to within 6 um), as the
route stage had left them. It replaced 15,966 banned
instances and added 3,985 buffers in repair, from -117.7 ps of hold on
global-route parasitics, and rerouted 29,038 nets; the router rests at
36,943 markers against the frozen 33,565. No banned instance remains (0 of
145,908 cells) and the frozen check finds no miss. Its partial sign-off
passes lock, size, placement, structure, grid, macros, equiv, crossings,
power, frozen, parasitics and corners, and gives setup -204.9 ps at SS and hold -22.0 ps
at FF on the patched rules, with the rp_ready outputs within their budget,
and 29 slew misses. The timing step of its clock group puts the port
registers from -42.7 to +48.2 ps around the mean at SS, and within 37 ps at
TT and FF.

Still open
----------

* The ECO cannot sign off while the frozen route does not converge. Its
  routing, DRC, LVS, drop and setup stay open with those of the frozen layout.
* Port registers of some payload entries arrive more than 37 ps after the
  mean at SS on the patched rules, behind their gated trunks. Sizing up
  trunk buffers and routing their nets again within bounds did not bring
  them in on the layout of 56aa5d6 (runs, ECO port skew).
* Setup is not repaired by the ECO, and the patched rules cost setup slack at
  SS on top of the frozen layout's miss.
