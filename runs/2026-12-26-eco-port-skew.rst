ECO port skew
=============

Sign-off of the ECO of 56aa5d6's frozen database failed its clock group on
two machines, on items that signoff/pending did not list:

.. code-block:: text

   urchin_dca_eco:clocks:port_skew/func/SS/clk: 0.099323 ns (at most 0.037), g_port[1].u_front.g_entry[1].payload[438]$_DFF_P_/CLK at 0.5254, mean 0.4261; 95 of 22710 port registers over
   urchin_dca_eco:clocks:port_skew/func/TT/clk: 0.078433 ns (at most 0.037), ...; 30 of 22710 port registers over
   urchin_dca_eco:clocks:port_skew/func/FF/clk: 0.065974 ns (at most 0.037), ...; 19 of 22710 port registers over

The ECO built here at four threads gives the same +99.3 ps at SS in the
timing step of ``signoff run signoff/urchin_dca_eco.toml --only clocks``.

Cause
-----

The late registers are nine payload registers of port 1's entry 1 behind
one clock net, ``clknet_3_4__f__032745_``. Its pins span 120 um, from a
BUFx8 at (316, 45) um to two leaf buffers at (282, 29) and (368, 62) um, but
the frozen global route sent it north to y = 94 um and back, and the
detailed router followed: 286 um, 194 of them on M7. The net carries 66 fF,
the leaf buffer sees a 209 ps edge, and its registers come 100 ps after the
mean. The frozen layout has the same fault; sign-off's timing step of the
frozen database's clock group gives +102.9 ps at SS on the installed rules.

With that net routed straight, the next registers are those behind the
gates of payload entries whose trees span 160 to 240 um (ports 0 and 2),
on trunks of 200 to 280 um driven by BUFx12. The raised capacitance of M4
and M5 puts them 37 to 47 ps after the mean, and these trunks are already
about as short as their pins allow.

Fix
---

The ECO extracts the frozen route with the patched rules, follows the clock
path of every port register that arrives more than 20 ps after the mean,
and routes a net on that path again when it is longer than 1.5 times its pin
span plus 40 um, with a length bound of 1.2 times the span plus 10 um (kit
update notes, the ECO). Every other clock net that the ECO routes again is
held to its frozen length. The extraction and the bound are router commands
of their own (``tools/eco_hook.tcl``). On the frozen database the walk finds
2,024 late port registers and one net to route again, the one above.

Trials
------

All on the ECO of 56aa5d6's frozen database, with port registers taken by
the project's list (22,626 registers, where sign-off counts 22,710), against
the mean of the 30,938 clock sinks in sign-off's timing step of the clock
group; "over" counts registers more than 37 ps from the mean.

==========================================  ==========  ==========  ==========
ECO                                         SS          TT          FF
==========================================  ==========  ==========  ==========
as on 1ae18c6                               +99.3, 92   +78.4, 28   +66.0, 19
the detoured net routed again, in a second  +46.8, 73   +38.2, 9    +33.6, 0
detailed route
also 24 trunk buffers sized up to BUFx16f   +43.7, 23   +41.8, 66   +39.4, 59
also, 14 buffers whose input is short       +42.9, 21   +41.5, 65   +42.5, 94
==========================================  ==========  ==========  ==========

Sizing up the BUFx12 that drives each trunk of more than 150 um on a late
path sped those trees, but both nets of a resized buffer are routed again,
and in the crowding their input trunks came back up to 42 um longer, so
other trees grew late at TT and FF. Bounding nine long trunks at 1.05 times
their span left them at their lengths, within 4 um. Without any bound the
global router sent a resized buffer's input net (``_032757_``, 146 um) over
329 um, and entry 4 of port 0 arrived 160 ps late. ``repair_clock_tree`` on
the frozen database changed 359 clock cells and connections, which the
frozen clock tree does not allow, and was not taken further. The ECO keeps
the detour alone, and its clock tree cells.

Result
------

The ECO of 56aa5d6's frozen database at four threads routes
``clknet_3_4__f__032745_`` again at 124.0 um and no other clock net. The
sign-off groups run on it, against the ECO as on 1ae18c6:

==============================  ========================  ========================
item                            before                    after
==============================  ========================  ========================
port skew, SS                   +99.3 ps, 95 over         +45.7 ps
port skew, TT                   +78.4 ps, 30 over         +39.3 ps
port skew, FF                   +66.0 ps, 19 over         +35.0 ps
setup, SS                       -250.5 ps                 -245.3 ps (9,314)
rp3_ready output, SS            met                       -8.8 ps
hold, TT and FF                 -16.4 ps and -28.3 ps     met and -17.7 ps (97)
slew misses at SS               15                        36
open nets                       2                         1 (net22947)
LVS shorts                      2,124                     2,136
DRC rules failing               9                         8
router markers                  39,432                    41,246
static drop, VDD and VSS        3.54% and 3.53%           3.56% and 3.67%
==============================  ========================  ========================

The "before" skew figures are the sign-off items quoted above. The repair
on global routes saw other figures than on 1ae18c6's ECO (hold -5.6 ps
before repair, against -23.8 ps) and added 3,853 buffers, against 4,285,
although only the one clock net was routed otherwise; the cause was not
traced. The other rows moved with it: the rp3_ready output and the slew
misses are worse, hold is better.

``make eco-checks`` passes with ``eco_port_skew`` listed: its port-skew
check, now on the extracted route with the patched rules, gives -31.0 to
+46.6 ps around the mean at the slow corner. On the frozen database with
the same rules it gives +109.5 ps and fails, as it must. ``make eco-equiv``
proves the ECO netlist equal to the frozen placed netlist, and the hand-off
views' abstract check has no miss.

Not run on this ECO: design, bench, coverage, mutants, gatesim, rtl, sdc,
constrained and exceptions, and no whole sign-off.
