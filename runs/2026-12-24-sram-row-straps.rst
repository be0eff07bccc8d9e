SRAM-row straps
===============

On the frozen layout of ac50d8b sign-off's static drop was 4.41% on VDD and
5.39% on VSS against 2.5%, with the worst nodes inside SRAMs of the south row
(port 0's bank 1 at (35.1, 23.3) um and port 3's bank 3 at (461.5, 22.9) um).
The lateral M8 straps stop at the SRAM rows, and an SRAM reaches its supply
only through the M9 straps that cross it. Bank 1 of port 0 is crossed by one
VDD strap (x 33.66 um), which has no bump, so its current came down that strap
from the M8 straps in the rows' gap, 20 um away, while the bump at (21.66,
15.15) um stood on the next VDD strap.

Change
------

After the grid generator, the power stage lays an M8 strap of 0.2 um on every
SRAM supply bar (55 of each supply per SRAM), from the first bank of each
cluster to the last, channels included, ending 1.08 um inside the cluster's
outer edges: 440 straps over the four clusters. Each strap overlaps the M8
pads of the stacks from its bar to the M9 straps, so it joins every M9 strap
of its supply that crosses the cluster. The grid generator is not asked for
these straps: an M8 stripe in the SRAMs' own grid stays within each SRAM and
is cut at the channels, and with a halo over the channels the generator
removes the lateral straps there. An earlier trial that had the generator lay
M8 over the bars lost the direct stacks from the bars to M9 (runs, grid clean);
here the stacks stay as they were.

The grid alone passes the router's checker (``make check-grid``, no marker),
and the grid check of the power stage finds every shape of both nets
connected.

Result
------

The rest of the flow is unchanged, and the layout is the same as that of
ac50d8b up to the straps: placement, clock tree, global route and the detailed
router's rounds give the same figures (+23.3 ps placed, -334.9 ps at the global
route, 73,203 markers at rest). ``signoff run signoff/urchin_dca.toml --only
ir`` on the new build (2,168 s):

==========================  ==============  ==============
layout                      VDD             VSS
==========================  ==============  ==============
ac50d8b (its sign-off)      4.41%, 30.9 mV  5.39%, 37.7 mV
with the SRAM-row straps    3.62%, 25.3 mV  3.52%, 24.6 mV
==========================  ==============  ==============

::

    fail drop/VDD: 3.6169 % (at most 2.5), 25.3 mV at rebuffer66468 (387.288, 45.63)
    fail drop/VSS: 3.5157 % (at most 2.5), 24.6 mV at clkbuf_leaf_81_clk (369.846, 45.9)

The worst points have left the SRAMs. Both lie in the rows' gap just above the
east SRAM cluster, in the second bump row (y 45.5 um), 17.6 um from the VDD
bump at x 369.66 um and 30.2 um from the VSS bump at x 339.66 um, where bumps
of one supply stand 72 to 84 um apart along the row. The M9 straps (4 um on a 6 um pitch) and the lateral M8 straps
(0.2 um on each 0.27 um rail pitch) already cover two thirds and three
quarters of their layers, so what remains follows the bump map.

Not run: the drop with a denser bump map on this grid; the deck and LVS on
the new straps are in the sign-off record of the new frozen build.

The new frozen database
-----------------------

The build of 5ceaf6d is the frozen database. On it, at 4 threads unless
noted:

* ``signoff run ... --only grid,macros,placement,drc,lvs,routing``: grid,
  macros and placement pass; the deck finds the 9 spacing rules of ac50d8b
  with the same counts in its 125 windows, none on the new straps; LVS 1,858
  shorts and routing 40 of 44 items, as before.
* ``make eco`` ran on it in the same way as on ac50d8b and gave the same
  counts (20,655 banned instances replaced, 4,766 buffers, 34,960 nets
  rerouted, 66,992 markers, -254.3 ps on global routes). ``make eco-checks``
  and ``make eco-equiv`` pass. ``--only
  lock,size,frozen,placement,structure,grid,macros,ir`` on the ECO: all pass
  but ir, 3.32% on VDD and 3.29% on VSS.
* ``make handoff THREADS=2`` built both sets of views in 731 s and 945 s,
  abstract checks with 0 misses. Its own drop estimate, with the default
  switching activity (309 mW frozen, 321 mW ECO, against sign-off's 230 mW
  workload), reads 41.4 mV and 40.5 mV on the frozen views and 42.3 mV and
  42.8 mV on the ECO's. The estimate was not run on ac50d8b, so it gives no
  before-and-after figure, and it was not traced whether it reads the new
  straps, which join the grid by overlap and not by vias. Sign-off's figure
  is the one that counts.

Excerpts of the two partial sign-offs on the new databases::

    urchin_dca, --only grid,macros,placement,drc,lvs,routing (5ceaf6d)
    PASS  placement    4 of 4 items passed, 116 s
    PASS  grid         7 of 7 items passed, 182 s
    PASS  macros       7 of 7 items passed, 233 s
    OPEN  lvs          6 of 7 items passed, 723 s
    OPEN  drc          3 of 12 items passed, 1706 s
    OPEN  routing      4 of 44 items passed, 2594 s

    urchin_dca_eco, --only lock,size,frozen,placement,structure,grid,macros,ir (ECO of 5ceaf6d)
    PASS  lock, size, structure, placement, grid, macros, frozen
    FAIL  ir           0 of 2 items passed, 2293 s
            fail drop/VDD: 3.3249 % (at most 2.5), 23.3 mV at clkbuf_leaf_79_clk (327.942, 45.63)
            fail drop/VSS: 3.2869 % (at most 2.5), 23 mV at rebuffer2802 (286.443, 45.9)

The ECO's ir row was added to the pending list after this run, so it now reads
open.
