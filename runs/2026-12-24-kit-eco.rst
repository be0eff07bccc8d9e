Kit ECO on the frozen layout
===========================

The late kit release bans the xp33 cells, the adders and the majority cells,
and raises wire capacitance on M1 to M5. We ran the ECO for the first time on
the routed database of commit c9f3d09, the flow as it stands, with
``make eco FROZEN_DIR=...`` on 4 threads at commit 9bd928b. The ECO read a
copy of that build's ``11_finish.odb``, ``final.def`` and synthesized netlist,
taken at 23:28 UTC because the build folder was being rebuilt. It took
51 minutes, 48 of them in detailed routing.

::

    changed cells: 20801 banned replaced; by repair 4639 added, 0 resized, 0 removed and 0 moved
    rerouted nets: 35042 (26334 at the replacement, 9112 at the repair)
    build/eco/eco.v: banned instances: 0 of 146271 cells
    frozen check: 5452 pins, 24 fakeram_256x64, rows and die area compared, 0 misses

Replacement
-----------

The frozen layout holds 20,801 banned instances. 19,332 of them took a
stronger drive of the same function in place (12,279 ``OAI22xp33_ASAP7_75t_R``
alone), and 1,469 became groups of two or three cells. The legalizer moved 62
of the new cells more than 12 rows, at most 13.1 um, because the rows near
them were full. The wires of 26,334 nets were removed, those whose pins
changed shape or place.

Repair
------

On global-route parasitics with the patched estimates the layout read
-517.7 ps of setup and -11.7 ps of hold after the replacement. Repair added
1,564 buffers for slew and capacitance and 3,075 hold buffers (``HB1xp67``
and ``HB2xp67`` mostly), with every other cell locked.

A first trial on the global-route database of the same build left repair
free. It moved 17,150 cells of the frozen placement to make room for its hold
buffers, and its setup repair ran 16 minutes before it was taken back because
it cost hold. The ECO now locks every cell that repair does not add, and does
not repair setup.

Route
-----

The router worked through eight rounds and rested at 128,063 markers, against
128,312 for the frozen layout. Extraction then refused the layout (RCX-0577,
24,054 faults), so the ECO's own timing report is on global routes:
-390.7 ps of setup and -2.1 ps of hold, against -485.0 ps and -9.8 ps in the
frozen build's finish stage on the installed estimates.

Cost before and after
---------------------

``make eco-measure`` extracted each DEF with the installed and with the
patched rules and timed it with the installed Liberty, functional mode,
setup at SS and hold at FF.

==========  =========  ============  =============  ===========  ===========  ========
layout      rules      setup WNS SS  setup TNS SS   hold WNS FF  hold TNS FF  banned
==========  =========  ============  =============  ===========  ===========  ========
frozen      installed  -455.47 ps    -533,049.8 ps  -10.74 ps    -39.91 ps    20,801
frozen      patched    -468.20 ps    -609,711.0 ps  -10.13 ps    -32.10 ps    20,801
ECO         installed  -274.00 ps    -592,338.2 ps  -11.42 ps    -39.78 ps    0
ECO         patched    -279.29 ps    -682,201.5 ps  -11.19 ps    -33.96 ps    0
==========  =========  ============  =============  ===========  ===========  ========

Net capacitance rose by 5.68% on the frozen layout (559,410 to 591,191 fF)
and by 5.73% on the ECO's (551,929 to 583,558 fF). The frozen layout alone
loses 12.7 ps of setup to the patched rules. The ECO's layout is 188.9 ps
better on the patched rules than the frozen one on the same rules, since the
weak xp33 cells on long wires are gone and repair buffered the nets over their
slew and capacitance limits. Its worst path still misses by 279 ps.

Not run or open
---------------

* The ECO cannot sign off while the frozen route does not converge. Routing,
  DRC, LVS, drop and setup stay open as they are for the frozen layout.
* Sign-off ran two groups on this ECO database: lock (pass) and frozen
  (``--only frozen``, pass, 5 of 5 items in 652 s: ports, pins, pin order,
  outline and clock tree as in the frozen DEF). It counted 7,912 cells added,
  1,479 removed, 19,322 resized and 2,765 moved, and 90,871 nets rerouted.
  Timing, electrical, placement, routing, power, drop and the decks were not
  run, so the ECO has no pending rows of its own yet.
* The project's checks on the ECO (``make eco-checks``) pass: 17 chains
  shift, the four-state run passes on RTL and netlist (20 of 20 each), port
  skew is 21.4 ps against 37 ps behind the tree, utilization 70.32%, SLVT
  1.3%, no banned instance, and the frozen check finds no miss.
* Equivalence (``make eco-equiv``) proved the placed netlist equal to the RTL
  and the ECO netlist equal to it register by register. The placed netlist
  came from a rebuild of the same synthesized netlist at 23:13 UTC, because
  the placed database behind the frozen route had been overwritten by then.
  The case (``make eco-equiv-case``) flipped the driver of ``rp0_ready`` in a
  copy of the ECO netlist, and the checker named that port (exit 2, as the
  pair case of the flow does).
