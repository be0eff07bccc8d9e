Sign-off groups of the ECO
==========================

The ECO database of the frozen layout (the build of 5ceaf6d after ``make eco``
on the patched kit) had been signed off in part: lock, size, frozen,
placement, structure, grid and macros passed and the drop was measured, while
LVS, the timing groups and the function groups had run only on the ECO of
ac50d8b or not at all. Three ``--only`` runs of ``signoff run
signoff/urchin_dca_eco.toml``, each with its own ``--out``, filled that in on
the same database. The ECO's netlist stands for synthesis in that
configuration, so the function groups judge the ECO netlist.

Runs and verdicts
-----------------

``--only lvs`` (498 s)::

    OPEN  lvs          6 of 7 items passed, 498 s
            fail shorts: 1851 shorts: _026251_ to ms0_data[266], _048876_ to ms0_data[375] to net13104 to net55242, ms0_data[394] to net10427, _026357_ to ms0_data[395], ms0_data[426] to net50590 and 1846 more
            note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted

``--only slack,electrical`` (2,009 s)::

    OPEN  electrical   7 of 13 items passed, 2000 s
            fail slew/func/SS: 47 pins over; worst load_slew35551/A 0.4124 ns (at most 0.32), _108592_/B1 0.3924 ns (at most 0.32)
            fail slew/func/TT: 26 pins over; worst g_port[1].u_front.g_entry[6].payload[446]$_DFF_P_/D 0.3478 ns (at most 0.32), ...
            fail slew/func/FF: 19 pins over; ...
    OPEN  slack        30 of 36 items passed, 2009 s
            fail setup/func/SS: -0.21517 ns (at least 0), u_crossbar.ack_tag[13]$_DFF_P_/QN to u_tracker.zero_flag[48]$_DFF_P_/D; 7652 of 65412 endpoints miss, by 444.3 ns in all
            fail setup/func/TT: -0.089343 ns (at least 0), u_control.u_learner.g_side[1].bank[5].u_ram.u_ram/rd_out[11] to u_control.u_learner.g_side[1].hit[0]$_DFF_P_/D; 139 of 65412 endpoints miss
            fail setup/func/FF: -0.037064 ns (at least 0), ...; 2 of 65412 endpoints miss
            fail hold/func/FF: -0.009595 ns (at least 0), g_port[3].u_front.g_entry[5].payload[338]$_DFF_P_/QN to g_port[3].u_front.g_entry[1].payload[491]$_DFF_P_/SI; 11 of 65406 endpoints miss
            fail setup/shift/SS: -0.15302 ns (at least 0), u_control.u_ring_node.request_addr[2]$_DFF_P_/QN to u_control.u_learner.g_side[1].bank[5].u_ram.u_ram/addr_in[5]; 47 of 65411 endpoints miss
            fail hold/shift/FF: -0.009595 ns (at least 0), ...; 11 of 65405 endpoints miss

``--only lock,design,bench,coverage,mutants,gatesim,equiv,rtl,crossings``::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  design       14 of 14 items passed, 95 s
    PASS  equiv        6 of 6 items passed, 368 s
    PASS  crossings    7 of 7 items passed, 383 s
    PASS  rtl          6 of 6 items passed, 470 s
    PASS  bench        16 of 16 items passed, 747 s
    PASS  coverage     4 of 4 items passed, 777 s
    PASS  mutants      2 of 2 items passed, 996 s
    PASS  gatesim      24 of 24 items passed, 1791 s
    figures: bench_throughput_gbps=345.95 bench_cycles=6811 bench_latency_cycles=6

Reading
-------

* The ECO of 5ceaf6d gives the slack and slew figures of the ECO of ac50d8b
  (run kit-eco) to the picosecond: the SRAM-row straps changed no signal
  wire, and the ECO's edits are the same. Setup misses at SS are 7,652
  endpoints (7,578 counted before on the ECO of ac50d8b), and TT has 26 slew
  misses where 25 were counted.
* LVS on the ECO finds 1,851 shorts, seven fewer than the frozen layout's
  1,858: the ECO's reroute of 34,960 nets mended a few and kept the rest of
  the unconverged route's shorts.
* The gate-level simulation runs all twelve bench tests on the ECO netlist
  and on the netlist of the ECO's layout, with four seeds each, and passes.
  Sign-off's equiv here compares the ECO layout's netlist with the ECO
  netlist (with scan_en and test_mode at 0, as the tool notes); the ECO
  netlist against the RTL is the project's two-step proof, ``make eco-equiv``,
  which passed on the same database (runs, SRAM-row straps).
* Bench, coverage and mutants judge the RTL, which the ECO does not change;
  they pass as on the frozen configuration.

Not run on the ECO: clocks, sdc, constrained and exceptions (the timing audit
at SS, which did not finish in 180 minutes on the frozen routes), drc and
routing on this database (their counts are those of the ECO of ac50d8b, runs
SRAM-row straps), and ``signoff run --release``.
