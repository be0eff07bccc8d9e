First sign-off run
==================

``signoff run`` on the routed layout of run commit-lag (RTL 175c760), with every
group but the DRC and LVS decks, coverage and mutants (which ran separately on
the same RTL). The layout was known to be far from closed; the run was made to
list every remaining fault. We stopped it at 67 minutes, our time limit for
the run, before the routing, clocks, sdc, constrained, exceptions and goals
checks had reported; those are not judged here (the early run on the placed
layout passed sdc, constrained and exceptions).

Verdict lines
-------------

::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 71 s
    PASS  design       14 of 14 items passed, 83 s
    PASS  placement    4 of 4 items passed, 130 s
    PASS  structure    7 of 7 items passed, 138 s
    PASS  grid         7 of 7 items passed, 178 s
    PASS  bench        16 of 16 items passed, 227 s
    PASS  macros       7 of 7 items passed, 244 s
    FAIL  crossings    6 of 8 items passed, 379 s
    FAIL  gatesim      12 of 24 items passed, 682 s
    FAIL  equiv        4 of 6 items passed, 784 s
    ERROR power        0 of 1 items passed, 1846 s
    ERROR ir           0 of 1 items passed, 1846 s
    FAIL  rtl          4 of 6 items passed, 1859 s
    FAIL  electrical   1 of 13 items passed, 1876 s
    PASS  parasitics   3 of 3 items passed, 1884 s
    FAIL  slack        31 of 42 items passed, 1895 s
    PASS  corners      11 of 11 items passed, 1897 s

Selected report lines
---------------------

::

    fail reset/rst_n: rst_n to g_port[0].u_front.ready: stage 1 of 2 (g_port[0].u_front.ready) must feed one flip-flop of its own clock and nothing else, and feeds g_port[0].u_front.g_entry[0].u_gate.u_icg.ENA, g_por
    fail outputs: 5 of 2643 outputs differ from the synthesised netlist: ms3_data[369], ms3_data[428], ms3_data[429], ms3_data[508], rr_out_hop[3]
    fail registers: 1 of 31609 registers' next states differ from the synthesised netlist: g_port[3].u_front.launch_data[377]
    fail outputs: 5 of 2643 outputs differ from the RTL: ms3_data[369], ms3_data[428], ms3_data[429], ms3_data[508], rr_out_hop[3]
    fail registers: 1 of 31609 registers' next states differ from the RTL: g_port[3].u_front.launch_data[377]
    fail setup/func/SS: -0.91464 ns (at least 0), g_port[2].u_front.stage0_qh[4]$_DFF_P_/QN to g_port[2].u_table.g_bank[0].u_bank.u_ram/addr_in[5]; 24178 of 65079 endpoints miss, by 3613 ns in all
    fail hold/func/FF: -0.052259 ns (at least 0), rp3_data[31] to g_port[3].u_front.g_entry[1].payload[31]$_DFF_P_/D; 378 of 65074 endpoints miss, by 3.799 ns in all

Diagnosis
---------

* equiv, rtl and gatesim failed on the same few bits (``ms3_data``,
  ``rr_out_hop[3]``, ``g_port[3].u_front.launch_data[377]``). The clock-tree
  stage's scan reorder had moved the input of a buffer that repair had shared
  between a chain's scan-out path and functional logic. The reorder now moves
  only a path that feeds nothing else; the rebuilt clock-tree netlist of the same
  placement was then proved equal to the RTL (exit 0).
* power and ir could not run, because the workload fails on that netlist.
* crossings: the reset synchronizer's asynchronous clears let ``rst_n`` reach
  the ready registers; the synchronizer now takes ``rst_n`` at its data pin only.
* slack and electrical follow from routing that did not converge (run
  commit-lag).
