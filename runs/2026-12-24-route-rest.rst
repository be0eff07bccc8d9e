Where the router rests
======================

The detailed router of the frozen layout (the build of ac50d8b, ``make
picture`` at 8 threads) rests after twelve rounds at 73,203 markers. We
counted them by x in its marker report (``10_detail_route.drc.rpt``) and read
them against the placement and the grid, to decide whether a further layout
change could be judged in this round.

Places
------

Three markers in four lie in one band of 60 um, at the east edge of the
centre column:

==================  =======  =====
x (um)              markers  share
==================  =======  =====
0 to 140            1,517    2%
140 to 280          15,662   21%
280 to 340          54,768   75%
340 to 472          1,256    2%
==================  =======  =====

The peak is at x 302 to 304 um (2,482 and 2,732 markers per micron), and the
router's own summary names places there with more nets than tracks, all
within x 300.98 to 304.07 um at y 50 to 69 um. Within the band the count
rises at every supply stack column (x = 3.66 + 6k um): 35% of all markers lie
within 0.6 um of a column, where 20% would if they were spread evenly.

Causes read
-----------

* The band starts where port 2's affinity banks begin (x 308.0 um). South of
  the rows' gap only M5 to M7 cross the SRAMs, and M6 is the one horizontal
  layer there, so the wires leaving the centre column eastward change layers
  in this band. The west edge of the column (port 1's last bank ends at
  about 168 um) holds 5% of the markers.
* The tracker sits east of the centre: its registers at x 247.6 to 358.0 um
  (median 279.5 um, ``make unit-spread``), against a centre at 236.1 um. The
  cut at 294.6 um carries the most nets of the seven eighth cuts at the
  global route:

  ========  =====  =====  =====  =====
  cut (um)  M2     M4     M6     all
  ========  =====  =====  =====  =====
  236.1     1,527  1,930  1,381  4,312
  294.6     1,951  2,027  1,457  4,747
  353.1     1,065  1,264  1,362  3,379
  ========  =====  =====  =====  =====

  On M4 that is 83% of the global router's tracks and on M6 80%, before the
  stack pads (34% of M4 and 56% of M6 at a cut in the rows, plan, wire plan)
  are taken off.
* Cell density in the band is low: 31 to 34% of the free area in 20 um bins
  at y 40 to 80 um, against 56 to 71% at the die's two ends in the same rows
  (``make cell-density``). The markers come
  from wires passing through, not from pin access in a crowded spot.

What follows
------------

The load at the cut follows from the spread of every port's payload entries
over the strip, which the three region trials did not cure (runs, unit
regions), and the track loss follows from a stack on every rail under every
strap, which a grid inside the signal layers would remove but the
requirements keep power on M8 and M9. Neither has a change that we could
justify and judge within this round, so no layout trial was run. The marker
report was read; the layout was not changed.

Not run: a trial with the tracker held at the centre (it would move the
tracker's traffic across the 236 um cut, which carries 4,312 nets already).
