Where the crossing nets come from
=================================

The crossbar cuts of the free placement carry nearly twice the plan's 2,560
nets. We read the placed database of commit 1eafda4 (the same netlist as run
clock-repair: placed WNS -2.3 ps, TNS -5.4 ps) to find which units drive them.
A net is counted at a cut when the cells and pins that it joins lie on both
sides of it. Each net is traced back through buffers and gates to the
register, SRAM or pin that starts it.

=========  =====  =====  =====  =====  =====  =====  =====
cut (um)   61     120    179    238    297    356    415
nets       2,387  4,642  3,644  4,008  3,392  3,404  1,816
=========  =====  =====  =====  =====  =====  =====  =====

At the centre the largest shares are launch words (1,144), root-port data pins
of ports 0 and 1 (411 and 412), ring-table reads (228) and slice-map entries
(152). Port 0's data should never reach the centre. The cause is where the
placer put the port registers::

    unit                 flops   x median   x 5% .. 95%
    port0.payload         4976    310.4      3.1 .. 402.1
    port1.payload         4976    318.6     10.2 .. 418.7
    port2.payload         4976    348.9     11.9 .. 423.1
    port3.payload         4976    433.4     36.3 .. 467.5
    tracker               3508    145.6     27.8 .. 208.3

Port 0's pins lie from 23 to 117 um, yet its payload buffer sits under port
2's pins, and the tracker, which the plan puts in the centre column, sits at
the west end. Every payload then crosses most of the strip twice.

Column trial
------------

For global placement only, we held each port's registers in a column under
its pins and the tracker and control in a centre column 96 um wide, with 4 um
free between columns. Synthesis leaves names only on registers, so every other
cell joined the unit of the nearest register or SRAM, counted in nets of up to
32 pins. The columns were removed after global placement.

===========================  ============  =============
placed at SS                 free          columns
===========================  ============  =============
WNS                          -2.3 ps       -430.2 ps
TNS                          -5.4 ps       -250,983 ps
hold at FF                   1.4 ps        1.2 ps
===========================  ============  =============

Timing fell by far, so the trial was not taken into the flow; the script is
kept apart from the main line. Two kinds of path fail in the trial's placement
report. Ring-table reads at the east end reach the learner's hit registers,
which the trial held in the centre column with the rest of the control::

    u_control.u_learner.bank[7].u_ram.u_ram  ->  u_control.u_learner.hit_valid[0]   -425.18

The other is the tracker's 28-level reservation logic, which repair left with
weak cells (xp2 and xp25) in the crowded centre column (39,136 cells in 96 um)::

    u_tracker.held_rules[69]  ->  u_tracker.reservation_index[2]   -430.22

The next trial should give the learner's registers the column of their ring-table
bank, and widen the centre column or let its logic spread. The trial's cuts and
congestion were not read.

Not done
--------

* No clock tree, global route or detailed route of either placement was run
  in this round.
* The crossing counts use the cells' positions, not the global router's
  guides, and were read on the free placement only.
