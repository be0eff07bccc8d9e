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
``scripts/check_banned.py`` lists every banned instance in a DEF and exits
with 1 when it finds one. ``make check-banned-selftest`` runs it on two
hand-written cases. The case ``tests/cases/banned_none.def`` must pass.
``tests/cases/banned_one.def`` holds one ``OAI21xp33_ASAP7_75t_SL`` next to
its legal ``xp5`` twin, and the check must fail on it and name exactly that
instance.

Replacements in the ECO
-----------------------

Twelve xp33 cells have a legal drive of the same function. Every other banned
cell is replaced by a small group of legal gates. A replacement keeps the
threshold of the cell that it replaces. We checked every row once against the
cells' Liberty functions with an exhaustive truth table. That check is not
kept in the repository. Widths are in um and are the same in all three
thresholds.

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

Most of the xp5 and xp67 replacements fall under the stock platform's
``*xp*_ASAP7*`` dont-use pattern. The ECO must therefore place them by name,
because repair will not pick them. A decomposition grows by up to 0.81 um
(``AOI311xp33``), which is why the implementation plan (ECO readiness) keeps
room in the placement.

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

The Urchin-DCA database is not routed yet. We therefore tried the script on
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

Still open
----------

* ``eco-measure`` must be run on the first routed Urchin-DCA database. Its
  report then gives the setup and hold cost against the margins in the
  implementation plan (ECO readiness).
* The ECO script that swaps the banned instances is not written yet. Neither
  is its sign-off configuration, which takes the patched rules as each
  corner's ``rcx`` and the patched LEF and Liberty in place of the kit's.
