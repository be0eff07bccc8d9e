Unit regions
============

The free placement does not follow the data flow. On the layout of c9f3d09
(the flow of 16ff8ce with the outline fixed) the placer spread every port's
payload entries over most of the strip, while each port's pins take one
quarter of the south edge (``make unit-spread`` on its placed database):

============  =========  ======  ======  ======
unit          registers  x 5%    median  x 95%
============  =========  ======  ======  ======
port 0 entry  4,984      8.4     173.3   386.1
port 1 entry  4,984      63.6    178.4   392.6
port 2 entry  4,984      76.3    223.0   412.0
port 3 entry  4,984      93.7    228.8   463.8
port 0 launch 642        10.5    179.3   386.8
tracker       2,896      236.5   269.7   347.3
============  =========  ======  ======  ======

Its global route crossed the eighth cuts with 1,702 to 4,830 nets, against
about 1,300 at a quarter line and 2,550 at the centre that the data flow needs
(the plan, wire plan).

Trials
------

We held the units in regions by script during global placement, as the plan's
placement regions ask: each port's entries, entry select and lookup stages over
its own quarter, the launch registers, tracker, slice map and arbiters in the
centre column, and the stop output registers in their boxes as before. Only
registers and clock gates keep their RTL names, so they seed the regions, and
a gate joins a region when its seeded neighbours all lie in that region, for
eight levels of logic. The placer closes a region's rows to every other cell
(GPL-9040), so the regions were vertical slabs with 6 um channels between them
for the free cells, and were removed after global placement so that repair and
the clock tree could put buffers anywhere. Each trial ran the whole flow to
the global route on the RTL of 465449c:

* A: the first rule, with a port's decision stage at the port.
* B: as A, with each port's decision stage and decision queue in the centre,
  since the commit from the tracker returns to them in the same cycle; repair
  held to 150 ps of slew and 100 um of wire; global-route adjustments of 0.45
  on M2 and 0.3 to 0.15 above.
* E: as B, with a gate joining the region of its inputs first (so that the
  long wire between regions is one gate's output), supply stacks every 12 um
  (the grid change that was taken), and the adjustments of the plan's
  global-route capacity (0.15, 0.15, 0.17, 0.04, 0.28, 0.05 on M2 to M7).
* D: the free placement with the stacks every 12 um and B's repair limits.

======================  ========  ==========  ================  ====================
run                     placed    clock tree  global route      edges short
                        (ps, SS)  (ps, SS)    (ps, SS)          at global route
======================  ========  ==========  ================  ====================
c9f3d09 (free)          +22.8     +2.8        -394.1            425
A                       -141.2    -203.3      -738.2            not read
B                       -80.0     -138.3      stopped in hold   86,703 (83,227 at
                                              repair            stock capacity)
E                       -5.6      -34.9       -780.6, repair    65,178
                                              taken back
D                       -5,670    not run     not run           not run
======================  ========  ==========  ================  ====================

In E the units stood where the plan puts them (port 0's entries from 10.3 to
112.3 um, median 84.0; launch registers 193 to 279 um; tracker 208 to 261 um),
but the nets at the cuts did not fall: 2,287, 4,461, 4,548, 6,487, 4,703, 4,276
and 2,658 at the eighths. The global router put the worst crowding at 226% of
what detailed routing can fill near (165.3, 37.6) um, over port 1's SRAM
cluster beside the centre column, and 68% of the die over 100%:

::

    [WARNING GRT-9012] 68% of the die asks for more than detailed routing can fill,
      up to 226% near (165.3, 37.6) um
    [INFO RSZ-9930] The repair is taken back (WNS -780.633, TNS -1169522.0, area +9.1%)

In D the placement's repair inserted 40,821 buffers in 6,941 nets for the
100 um limit, and the router warned that a limit under 174 um slows the wires;
it stood at -5.67 ns when we stopped it. The repair limits were dropped.

What was learned
----------------

* Traced through buffers, the nets at the quarter cut of B were the entry
  selects' outputs and their last gates' inputs, which the placer had put in
  the channel between two slabs, and the repeaters of long nets. A channel
  6 um wide holds thousands of free cells at full density, and each slab's
  edge is a wall of cells at the region's density.
* Regions by register names hold the logic that synthesis left unnamed only
  by tracing it; the trace by neighbours left 7,825 gates (803 um2) of the
  first trial's netlist in no region.
* The three region trials (A, B, E) each missed the free placement's global
  route by 300 to 500 ps and by two orders of magnitude in overflow. The
  frozen flow keeps the free placement with the stop output boxes; placement
  regions stay open.

Not run: detailed routing of any trial, sign-off of any trial. The trials'
scripts are not kept in the flow; the rules are as described above.
