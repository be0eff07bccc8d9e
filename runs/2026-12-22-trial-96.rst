Trial netlist at 96 tracker entries
===================================

The first synthesis of the whole block, with the tracker at its planned 96
entries, taken through floorplan, power grid, scan swap and stitching and
placement with repair. The tracker RTL was the version committed as b406fb6.

Figures
-------

==========================  =============
figure                      value
==========================  =============
synthesized cells           105,110
registers                   32,644
synthesized area            31,992 um2
tracker share (estimate)    about 47,000 cells
placement WNS (all groups)  -1,303.4 ps
placement WNS (clk)         -358.8 ps
placement TNS               -760,164 ps
placement hold at FF        +0.8 ps
==========================  =============

Report lines
------------

The worst path was a constraint fault, not logic::

    Startpoint: rr_rst_n (input port clocked by rr_clk)
    Endpoint: u_control.u_config.u_ring_reset_sync.stage1$_DFF_P_
    ...   -1303.38   slack (VIOLATED)

The worst clk path ran through the whole tracker decision and on into the
entry updates, 38 cells::

    Startpoint: u_tracker.held[48]$_SDFF_PP0_
    Endpoint: u_tracker.drain[30]$_SDFF_PP0_
    ...   1052.16   data arrival time
    ...   -358.76   slack (VIOLATED)

Diagnosis
---------

* The ring reset pin carries its 2.0 ns budget on ``rr_clk``, and the
  fabric-side synchronizer took it straight from the pin, so the crossing's
  740 ps bound counted the whole input delay.
* The decision held the hit-entry select, the target compare, the commit
  rules, the port order, the stop arbitration and then every entry's next
  state in one cycle. The commit was ready at about 700 ps and its fan-out to
  the entries took the rest.
* The tracker was close to half of the block's cells, so 96 entries put the
  block 21% above the planned 87,000 cells.

Fix
---

* The fabric side now takes the ring reset from an ``rr_clk`` register.
* The commit is registered and the entries update one edge later; stop
  requests are registers, and the commit is the grant of a registered request
  ANDed with the tracker's allow (plan, Tracker). The Murphi pipeline model was
  changed to the same timing and rerun.
* ``TRACKER_ENTRIES`` was set to 64 (see the run commit-lag).
