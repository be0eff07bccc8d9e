Clock detours
=============

Sign-off's clock check holds every port register within 37 ps of the mean
clock arrival. On the frozen layout of 56aa5d6 it failed at +102.9 ps at SS,
because the global route took one clock net, ``clknet_3_4__f__032745_`` (pins
120 um apart), 286 um around the crowding. The same detour set off hold
repair at the fast corner in the global-route stage: -119.8 ps before repair
on port 1's payload entry 1, and the repair stopped at its buffer cap with
-64.5 ps left.

All trials below start from the placement of 56aa5d6 (the RTL before the
free-pick mend) and run the clock, global-route and route stages at four
threads in scratch builds.

Cause
-----

The clock tree builder gives the upper nets of the tree a rule of double
width and spacing by default. The global router could not fit that net's
doubled tracks through the crowding at the centre and went north around it.
With the rule removed from every clock net of the same clock-tree database,
the global route takes that net 145 um instead of 328 um.

A length bound does not help here. With ``set_net_routing -max_length`` at
1.2 times the pin span plus 20 um on every clock net, the first global route
came out exactly as without it (the same timing, the same 328 um). The bound
holds only where a net is routed again incrementally, as in the ECO.

Trials
------

=============================================  ==============  =============  ==========
clock stage                                    global route    global route   routed
                                               setup at SS     hold at FF     markers
=============================================  ==============  =============  ==========
as on 56aa5d6                                  -207.0 ps       -24.4 ps       40,240
clock layers M6 and M7 only                    -537.4 ps       -117.5 ps      not run
tree built to 4% (-max_skew 4%)                -361.7 ps       -1.5 ps        not run
also -distance_between_buffers 100             -424.9 ps       +2.6 ps        not run
no non-default rule, tree to 4%                -218.2 ps       +5.2 ps        36,701
no non-default rule, builder's skew (10%)      -287.3 ps       -70.3 ps       not run
=============================================  ==============  =============  ==========

With buffers at most 100 um apart, the SRAM clocks came 93 ps after their
registers' (630 against 537 ps), and the SRAM-to-register paths failed. The
tree to 4% without the rule routed at -212.3 ps of setup and +1.4 ps of hold
in the route stage, against -264.7 ps and -6.0 ps on 56aa5d6.

Its route still had one detour, ``clknet_4_0__f__032747_``, 247 um for a pin
span of 121 um, and the port registers behind it came 86.5 ps after the mean
at SS on the installed rules (497 over the limit). The route stage now
extracts the route, looks for clock nets longer than 1.5 times their span
plus 40 um behind port registers more than 20 ps late, and routes them again
within 1.2 times the span plus 10 um, as the ECO does. In the scratch run
that net came back at 128 um, and the second detailed route took 52 s.

======================  =========================  ==========================
installed rules, SS     before the detour step     after it
======================  =========================  ==========================
port registers          -42.8 to +86.5 ps, 497     -42.8 to +39.6 ps, 486
                        over                       over
fast corner             -26.1 to +65.0 ps, 9 over  -26.1 to +29.2 ps, none
======================  =========================  ==========================

The layout of 6a3f044
---------------------

The flow with both changes ran on the mended tracker (RTL of adba751) at
eight threads. The global route had its own detour, a leaf net with pins
40 um apart at 221 um, and hold repair at the fast corner in that stage
started from -139.6 ps. The route stage's search then found nine nets at
1.25 times their span plus 25 um (at 1.5 times plus 40 um it had found only
the leaf, and port 2's payload entry 1 stayed 94.3 ps late behind a branch
of 65.5 um span routed 137.9 um).

=================================  ================  ================
route stage, installed rules       56aa5d6           6a3f044
=================================  ================  ================
setup at SS (flow's timing)        -264.7 ps         -308.1 ps
hold at FF (flow's timing)         -6.0 ps           -37.4 ps
router markers at rest             40,240            33,565
port registers at SS               up to +102.9 ps   -45.5 to +47.5
                                   (sign-off)        ps, 308 over
port registers at FF               up to +69.5 ps    -22.2 to +32.7
                                   (sign-off)        ps, none over
=================================  ================  ================

Sign-off excerpts
-----------------

From ``signoff run ... --only`` on the build of 6a3f044 and its ECO (the
frozen groups slack, electrical, lvs and ir; the ECO's slack), lines cut at 150 characters:

.. code-block:: text

   urchin_dca:slack:setup/func/SS: -0.19837 ns (at least 0), rp0_data[421] to g_port[0].u_front.g_entry[5].payload[421]$_DFF_P_/D; 5093 of 64408 endpoints miss, by 306.8 ns in all
   urchin_dca:slack:hold/func/SS: -0.041225 ns (at least 0), g_port[2].u_front.g_entry[4].payload[158]$_DFF_P_/QN to g_port[2].u_front.launch_data[115]$_DFF_P_/SI; 163 of 64402 endpoin
   urchin_dca:electrical:slew/func/SS: 246 pins over; worst _121951_/A1 0.8195 ns (at most 0.32), _087882_/B 0.7914 ns (at most 0.32)
   urchin_dca:lvs:shorts: 2069 shorts: ms0_data[289] to net14885, ms0_data[364] to net10299 to net11678, ms0_data[498] to net13694 to net44811, ms0_tag[4] to net10759, ms2_data
   urchin_dca:ir:drop/VDD: 4.6784 % (at most 2.5), 32.7 mV at rebuffer19886 (306.558, 45.09)
   urchin_dca:ir:drop/VSS: 3.5917 % (at most 2.5), 25.1 mV at clkbuf_3_2_0__032742_ (321.3, 45.9)
   urchin_dca_eco:slack:setup/func/SS: -0.20487 ns (at least 0), u_control.u_learner.g_side[1].bank[6].u_ram.u_ram/rd_out[14] to u_control.u_learner.g_side[1].hit[0]$_DFF_P_/D; 5747 of 6440
   urchin_dca_eco:slack:hold/func/SS: -0.02124 ns (at least 0), rp0_be[55] to g_port[0].u_front.g_entry[4].payload[567]$_DFF_P_/D; 71 of 64402 endpoints miss, by 0.4415 ns in all

Left open
---------

Most of the registers that remain over the limit are early: 465 output
registers of stops 1 and 2, behind the copies of their output clock gates,
up to 42.8 ps before the mean at SS. No change was tried for them. The
trials ran on one placement each and at one thread count, and the port skew
on the patched rules was not measured on these scratch routes.
