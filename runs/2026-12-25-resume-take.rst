Resume take
===========

A new queue's write left 8 cycles after its accept, instead of 6, when
another port wrote a paused queue at the same edge once every tracker entry
had been given. The mend of the tracker's rate had also lengthened its
paths. We mended the cause, three more faults that came up on the way, and
the two paths, and built the layout again from synthesis.

Faults and causes
-----------------

* The tracker registers four free choices a cycle ahead, and the k-th write
  that hits no entry used choice k. Among zero entries the one given most
  recently comes first, and its queue is the one most likely to be written
  again. A write of that queue loading its hit vector at the edge of the
  choice pointed at choice 0, which was refused at the decision, and the new
  queue's write lost its stop request. The new bench run ``resume_take``
  fails on f376e4f in 84 to 98 of its 235 trials (seeds 1 to 10), always by
  the 8-cycle latency. Now the k-th write gets the k-th confirmed choice.
* Taking the confirmed choices in order exposed a gap: a high choice equal to
  a low one is dropped, so choice 2 can be empty while choice 3 is not. A
  write ranked at the gap took choice 3 and reserved the victim in the same
  cycle, and the reservation marked the taken entry while its index named
  the victim. The tracker unit test (``make unit``) failed four of its ten
  checks on 0293b44 (writes committed into another queue's entry); the bench
  passed. It was mended in 3094c6c.
* The free pick ranked the present choices last even when never given, so
  with two never-given entries left a new queue could take a paused queue's
  entry. Filling the 52 entries one queue at a time took 53 to 55 queues with
  8 of 10 seeds. Never-given entries now come before zero ones whether or not
  they are present choices (3ff4744).
* A write reserved a victim only when no choice was registered for its rank.
  The pipeline model, with that condition as a switch, finds a new queue's
  write on port 0 waiting without bound while port 1 alternates two queues
  and loads onto the only choice whenever port 0's request is up. A write
  now reserves when no confirmed choice is left for its rank (4366c4d).

Paths
-----

The synthesis estimate's worst path on f376e4f ran from ``apply_take`` through
the handles of this edge's takes into the held vectors' search. The stage-2
handle is now compared with the registered handles and, apart, with the
handles of the takes, 16 compares in all. The placed layout's worst path was
not in the tracker: the stray-ack counter's carry chain missed by 64.2 ps
after placement and by 123.0 ps behind the clock tree. The event counters now
add their step to the low three bits, whose carry selects the upper bits or
their increment.

Synthesis by unit (``make synth-units``) gives the tracker 2,760 um2 on
060dbc9, before the rate mend, and 3,576 um2 on 0293b44. This round did not
shrink it, and the starting utilization stays open.

Checks
------

* Bench (``tests/run_bench.sh``) on 4366c4d: all twenty runs pass, workload
  345.20 GB/s. ``resume_take`` checks exactly 6 cycles from accept to
  injection for every write of a trial, on all twelve ordered port pairs and
  on mixes of paused and new queues over three and four ports, with the
  paused queues' tags kept and distinct new entries. ``kept_entries`` fills
  the tracker eight times from reset and checks that every new queue takes a
  never-given entry while one is free, and that a paused queue gets its own
  tag back.
* Tracker unit test (``make unit``, now in CI): ten of ten at 16, 48 and 96
  entries; four of ten fail on 0293b44.
* ``make formal`` proves ``tracker_claim`` and ``sweep_bit4`` on 4366c4d.
* Murphi (model of f00b375, which has the rules of 4366c4d): port runs at
  4,548,270 and 4,547,868 states pass, the claim run and the message model
  pass, and every hazard fails, among them ``choice_compact`` (the old
  mapping, 9 states) and ``reserve_confirmed`` (the old victim condition,
  8,839,952 states).

Layout
------

``make picture`` at 8 threads. The builds of 3094c6c and 3ff4744 were stopped
in detailed routing when the RTL changed again; their figures up to the
global route are given because they show how far the crowding moves with
small changes of the tracker's free pick.

=================================  ==========  ==========  ==========  ==========  ==========
figure                             5ceaf6d     f376e4f     3094c6c     3ff4744     4366c4d
=================================  ==========  ==========  ==========  ==========  ==========
synthesized cells                  88,896      96,119      96,965      97,955      97,819
starting utilization               56.4%       57.6%       57.7%       57.8%       57.8%
setup at SS, placed                +23.3 ps    -64.2 ps    -2.9 ps     +0.2 ps     +4.1 ps
setup / hold, behind the tree      +0.5 /      -123.0 /    -74.3 /     -60.4 /     -58.8 /
                                   +4.6 ps     +3.2 ps     +3.6 ps     +6.4 ps     +5.9 ps
setup / hold, global route         -334.9 /    -333.1 /    -270.7 /    -350.3 /    -458.4 /
                                   +1.5 ps     -15.9 ps    +1.1 ps     -41.1 ps    -34.0 ps
gcell edges short of free tracks   450         2,318       213         785         1,569
setup / hold, detailed route       -367.1 /    -361.4 /                            -494.7 /
                                   -14.5 ps    -11.4 ps                            -25.6 ps
router markers at rest             73,203      143,470                             116,758
setup at SS, sign-off              -257 ps     -323.8 ps                           -429.7 ps
=================================  ==========  ==========  ==========  ==========  ==========

The sign-off figure of 5ceaf6d was taken on the routes of ac50d8b, which it
keeps. On 4366c4d the router rested after 12 rounds (DRT-9910, "the count
falls too slowly to reach 0 (138875 to 114776 in 16 passes)"). The worst
routed paths are a root port's launch register into a far stop's output word
and a root port's data pin into its payload entries, long wires across the
crowding. The build of 3094c6c went on converging in detailed routing (about
18,000 violations after 28 passes) when it was stopped. This suggests that
the crowding, which moves with the netlist, rather than the tracker's logic
depth decides the routed figures; we did not test that further, and tried no
placement or routing change.

Sign-off excerpts
-----------------

Frozen database, the build of 4366c4d (``signoff run signoff/urchin_dca.toml
--only ...``):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 37 s
   PASS  placement    4 of 4 items passed, 52 s
   PASS  structure    7 of 7 items passed, 57 s
   PASS  grid         7 of 7 items passed, 86 s
   PASS  equiv        6 of 6 items passed, 115 s
   PASS  macros       7 of 7 items passed, 136 s
   PASS  crossings    7 of 7 items passed, 173 s
   PASS  rtl          6 of 6 items passed, 196 s
   FAIL  slack        25 of 36 items passed, 1087 s
         fail output_setup/func/SS: -0.037735 ns (at least 0), g_port[3].u_front.rp_ready$_SDFF_PP0_/QN to rp3_ready
         fail setup/func/SS: -0.42973 ns (at least 0), g_port[1].u_front.launch_data[345]$_DFF_P_/QN to u_crossbar.g_stop[0].out_word[360]$_DFF_P_/D; 18041 of 66252 endpoints miss
         fail hold/func/FF: -0.029688 ns (at least 0), ...; 407 of 66246 endpoints miss
   PASS  corners      11 of 11 items passed, 1087 s
   OPEN  electrical   7 of 13 items passed, 1077 s
   OPEN  parasitics   0 of 3 items passed, 1082 s
   OPEN  lvs          5 of 7 items passed, 427 s
         fail shorts: 2582 shorts
         fail opens: 2 of 164716 nets open: net69914, net19992
   FAIL  gatesim      22 of 24 items passed, 1004 s
         fail synth/test=workload: fails from seed2, seed3, ones: BENCH ERROR at edge 6602: workload carried 3.9853 writes per cycle, below 4 ports at one write per cycle
         fail final/test=workload: (the same)
   OPEN  drc          3 of 12 items passed, 1412 s
   PASS  power        4 of 4 items passed, 1416 s
   OPEN  ir           0 of 2 items passed, 1697 s
         fail drop/VDD: 4.335 % (at most 2.5), 30.3 mV at rebuffer836 (328.32, 46.17)
         fail drop/VSS: 4.0934 % (at most 2.5), 28.7 mV at load_slew325496 (332.64, 45.9)
   OPEN  routing      3 of 44 items passed, 2266 s

The slack group failed in that run only because the rp_ready output miss was
not yet listed, and gatesim because the workload's miss was not; both are
listed now. The workload carries 344.68 GB/s from ones and random start
values in the RTL bench as well (345.20 GB/s from zeros), while the tracker of
3094c6c carries 345.37 GB/s from the same start and that of 3ff4744 344.68
GB/s. So the free pick's four groups cost the margin, and the reservation
rule of 4366c4d does not; we have not found why. ``make ci-signoff`` on 9901a1f passes
design, bench and coverage, and leaves mutants open (25 of 30).

ECO and hand-off views
----------------------

``make eco THREADS=4`` on the build of 4366c4d replaced 23,129 banned
instances, added 3,580 hold buffers and 1,954 other buffers in repair and
rerouted 44,404 nets; the router rests at 134,215 markers. ``make eco-checks``
passes (17 chains, 20 of 20 four-state runs, skew 20.7 ps, SLVT 1.0%, 0 banned
of 168,012 cells, frozen check 0 misses) and ``make eco-equiv`` proves the
ECO netlist equal to the placed one. Its sign-off is in the README and
signoff/pending. ``make handoff THREADS=2`` built both sets of views in 492 s
and 496 s, with no miss in the abstract check. Their timing is the router's
on the extracted SPEF and their drop uses the default activity:

==================  ======================  ======================
figure              frozen (4366c4d)        ECO of 4366c4d
==================  ======================  ======================
func SS setup       -388.6 ps (16,753)      -813.7 ps (19,406)
func TT setup       -161.1 ps (1,105)       -357.9 ps (2,179)
func FF setup       -36.1 ps (13)           -112.5 ps (443)
func FF hold        -22.0 ps (136)          -19.6 ps (103)
shift SS setup      -162.0 ps (68)          -428.1 ps (144)
drop at TT, VDD     5.81% (40.7 mV)         6.54% (45.8 mV)
drop at TT, VSS     6.54% (45.8 mV)         7.14% (50.0 mV)
==================  ======================  ======================

Mutants
-------

The mutation check catches 25 of 30 (26 needed). Survivors 2 and 30 lie in
the low free pick's section of zero entries that are not present choices,
which holds an entry for one cycle after it becomes free. A phase of ``full``
that freed each subset of each group of four at one edge while new queues
waited could not tell them apart: on the unchanged tracker those queues left
8 to 10 cycles after their accept, so it was not kept. The mutation check
stays open.

Not run
-------

The whole sign-off with ``--record`` and its timing audit at SS (clocks, sdc,
constrained, exceptions), ``--release``, and the model runs ``DRAIN_FIRST``
and ``VICTIM_PREFER``. The bench was built at the bench's single tracker size
of 52 entries; the tracker unit test covers 16, 48 and 96.
