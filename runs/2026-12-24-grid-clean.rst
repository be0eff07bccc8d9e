Grid clean
==========

The supply grid of 16ff8ce was not clean on its own, and its static drop was
4.77% on VDD and 8.52% on VSS against the specification's 2.5% per rail. This
record covers the check of the grid alone, the source of its V8 faults, the
fix, and the bump map that brings the drop under the limit.

Grid alone
----------

The power stage's database holds the grid and no signal wire, so the
router's checker (``drt::check_drc`` over the whole die) sees the grid alone.
``make check-grid`` runs it and fails on any marker. On the power stage of
main's flow, which builds the grid of 16ff8ce::

    MISS 482 markers: Cut Short on V8
    MISS 482 markers: Cut Spacing on V8
    grid check: 964 router markers

For the deck, the power stage was written as a DEF of the supply nets, the
SRAMs and the tap cells, streamed with the flow's GDS merge, and judged by
sign-off's drc group through a configuration of its own
(``signoff run X.toml --only drc``). On the same grid::

    fail rule/V8.S.1-2: 98 of 'Min. spacing between V8 : 57.nm' at (169.35, 37.53) ...
    fail rule/V8.W.1: 196 of 'Exact width of a V8 instance' at (169.30, 37.51) ...
    note: the deck ran on 125 of the die's 624 windows; --seed draws others

Cause and fix
-------------

Every marker lies where an M9 strap crosses an SRAM's east or west edge. Two
connects put V8 cuts at the same crossing: the mesh's stack from the M2 rail to
M9 (two cuts at the centre of the rail's crossing with the strap), and the M8
strap's own via to M9 (one row across the whole crossing of the M8 strap with
the strap). Over the rows both crossings have the same centre, and the cuts of
the two arrays coincide. At an SRAM's edge they do not: the M8 strap runs on
to the SRAM (x = 167.96 um beside the port 1 cluster) while the rail stops at
the row's end, 1.08 um short of it (x = 169.02 um). Under the strap from
167.66 to 169.66 um the M8 via was 17 cuts centred at 168.81 um and the stack
two cuts centred at 169.34 um, on the same 0.1 um pitch but 20 nm out of
step. Their cuts overlapped by 20 nm (the deck's V8.W.1, a cut 60 nm wide) or
stood 40 nm apart, where the rule asks for 57 nm.

3d8cc12 limits the M8 straps' vias to M9 to the stacks' own array, one row of
two cuts. Where both crossings are whole the cuts still coincide, and at the
SRAM edges the two arrays now stand about 0.4 um apart.

============================================  ================  =============
grid alone                                    main (16ff8ce)    3d8cc12
============================================  ================  =============
router's checker, V8 markers                  964               0
deck, V8.S.1-2 (125 windows)                  98                0
deck, V8.W.1 (125 windows)                    196               0
============================================  ================  =============

The deck also passed 3d8cc12's grid on two other draws of 125 windows each
(``--seed 2`` and ``--seed 3``).

``make check-grid-case`` adds one V8 cut 40 nm beside a cut of the grid and
must see the check fail on it. Both targets take seconds and run in CI.

Drop
----

Each figure below comes from sign-off's ir group alone on main's routed
layout of 2026-12-23, whose supply wiring was replaced by the grid of the
commit named, built by the power stage's own commands in a scratch script. The
routes do not change the figure, which reads only the supply nets and the
cells' power (230 mW). Each SRAM draws 5.8 mW, and the SRAMs are the worst
points throughout.

=========================================  =========  =========
grid and bump map                          VDD %      VSS %
=========================================  =========  =========
16ff8ce, 30 VDD and 18 VSS (its sign-off)  4.77       8.52
3d8cc12, 30 VDD and 18 VSS                 4.10       7.27
3d8cc12, checkerboard 5 x 18, 45 each      3.26       3.44
3d8cc12, checkerboard 6 x 24, 72 each      2.33       2.25
=========================================  =========  =========

The last row is 98d51a1::

    PASS  ir           2 of 2 items passed
    drop/VDD: 2.332 % (at most 2.5), 16.3 mV at g_port[0].u_table.g_bank[3].u_bank.u_ram (76.616, 23.328)
    drop/VSS: 2.253 % (at most 2.5), 15.8 mV at g_port[1].u_table.g_bank[1].u_bank.u_ram (118.088, 22.944)

With the old map the VSS bumps stood only in two rows over the SRAM rows,
nine to a row, and the drop follows the current per bump. The checkerboard
gives both supplies the same count, and each supply has a bump at the west
end of every second row and at the east end of the others.

Stacks along the SRAM bars (not taken)
--------------------------------------

A trial grid laid an M8 strap (0.2 um) over each SRAM supply bar, joined to
the crossing M9 straps, with a stack from the bar to it every 1.536 um. The
grid generator puts only one stack on each bar, since V5 over a long overlap
takes a single cut, so the other stacks were copies of it. The router's
checker found no marker on it and the deck passed on the 125 windows, where 26
M8.S.3 markers (a rule that stock blocks break too) stood between the new M8
straps' ends and the M8 straps beside the SRAMs. The grid generator then
makes no stack from a bar straight to M9, so each bar reaches M9 only over the
M8 strap and single-cut stacks.

=========================================  =========  =========
trial grid, stacks along the bars          VDD %      VSS %
=========================================  =========  =========
checkerboard 4 x 12, 24 each               7.09       9.29
checkerboard 5 x 18, 45 each               4.62       8.29
checkerboard 6 x 24, 72 each               2.43       8.06
=========================================  =========  =========

VSS stayed between 56 and 65 mV at SRAMs of the south row whatever the bump
count. With 72 bumps each, the stacks at the crossings give 15.8 mV at the same
SRAMs, so the trial was dropped and the grid keeps its stacks at the
crossings.

Not done
--------

* No reroute. The fix changes only V8 cuts between M8 and M9, which no signal
  wire uses, so the routes of main stay valid, but no routed layout of
  98d51a1 exists.
* The deck checked three draws of 125 windows of the 624 on the grid alone,
  not the whole die. The whole sign-off was not run.
* The 6 x 24 map asks for a bump every 19.7 um along the strip and 20.2 um
  across it. The package has not been checked against that.
* The trial's 56 mV at two SRAMs was not traced to its source in the drop
  model.
