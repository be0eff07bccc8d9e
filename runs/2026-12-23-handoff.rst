Hand-off views
==============

``make handoff`` was run on the frozen routed database of c9f3d09, the flow
build of main (router stopped at 128,330 markers; its own extraction refused
the shorts, RCX-0577, so the flow's final slack is on global routes). The ECO
stage's database was not ready, so the second call ran on the same frozen
database with the patched extraction rules of ``make kit-eco`` and the
installed Liberty and LEF, since the frozen layout still holds the banned
cells that the patched Liberty no longer has::

    make handoff THREADS=2 HANDOFF_SOURCE_DIR=<frozen build of c9f3d09> \
      HANDOFF_ECO_SOURCE=<frozen build of c9f3d09> HANDOFF_ECO_DB_FILE=11_finish.odb \
      HANDOFF_ECO_DEF_FILE=final.def HANDOFF_ECO_LIB_DIR=$(PLATFORM_DIR)/lib/NLDM \
      HANDOFF_ECO_LEF_DIR=$(PLATFORM_DIR)/lef

The ECO stage's database then appeared, made by the ECO script of the eco
branch at 9bd928b (not yet merged) from the same frozen database, and the ECO
call ran on it with the patched rules, Liberty and LEF of ``make kit-eco``::

    make handoff-eco THREADS=2 HANDOFF_ECO_SOURCE=<ECO build of 9bd928b>

The views were written by the hand-off recipe as committed at 6a7932f. In the
tables below, "frozen" is the frozen database with the installed rules,
"patched rules" the trial call and "ECO" the ECO database. None of these
figures is sign-off's. Sign-off's figures for the routed layout are in the
README (16ff8ce), and only those count.

Timing on the extracted parasitics
----------------------------------

=====================  ==================  ==================  ==================
mode, corner, check    frozen              patched rules       ECO
=====================  ==================  ==================  ==================
func SS setup          -456.4 ps (10,820)  -469.1 ps (12,106)  -299.2 ps (12,873)
func TT setup          -107.8 ps (261)     -109.9 ps (292)     -80.9 ps (227)
func FF setup          -23.1 ps (7)        -24.4 ps (9)        +31.4 ps
func FF hold           -10.8 ps (12)       -10.2 ps (9)        -11.2 ps (9)
func TT hold           -5.4 ps (1)         -4.4 ps (1)         -4.2 ps (1)
shift SS setup         -121.5 ps (21)      -146.9 ps (22)      -177.4 ps (22)
=====================  ==================  ==================  ==================

Failing endpoints in parentheses. Hold at SS and setup of the shift mode at TT
and FF pass in both. The patched rules cost 12.7 ps of setup at SS in the
functional mode and 25.4 ps in the shift mode. On the ECO database the worst
setup path at SS is a root-port input (``rp0_data[496]`` into a payload
register), while more endpoints fail than on the frozen one. The worst setup path at SS runs from a root port's launch
register to a stop's output register::

    Startpoint: g_port[0].u_front.launch_data[72]$_DFF_P_
    Endpoint: u_crossbar.g_stop[1].out_word[87]$_DFF_P_
                                -456.4   slack (VIOLATED)

The port budgets at SS in the functional mode, frozen (``timing/func_SS_ports.txt``)::

    interface      dir       max ps   setup ps       min ps    hold ps  worst setup port
    root ports     in         335.0     -290.3          0.0       29.2  rp0_data[439]
    root ports     out        300.0       30.2          0.0       98.4  rp3_ready
    mesh stops     in         330.0     -137.3          0.0       83.2  ms0_ack_tag[0]
    mesh stops     out        300.0      110.8          0.0       35.6  ms2_data[126]
    snoop feeds    in         370.0       -8.4          0.0       39.3  sn0_addr[23]
    register ring  in        2000.0     1378.4          0.0       61.6  rr_rst_n
    scan, clk      out        300.0        2.5          0.0       48.5  scan_out[2]
    fabric reset   in   740.0 bound      629.2            -          -  rst_n

At FF the root-port inputs read -23.1 ps setup and -4.4 ps hold.

The timing models, one tool run a corner, give clock to output (early / late,
at the tables' first slew and load)::

    clock to       SS                 TT                 FF
    rp0_ready        566.4 /   593.3    391.3 /   408.6    292.1 /   304.5
    rr_out_valid     855.5 /   873.9    593.8 /   607.0    443.4 /   452.9

Static drop
-----------

At TT, with the default switching activity, the SRAMs' Liberty power and the
bump sites of the sign-off configuration as 2 um sources:

=====  ========================  ========================  ========================
rail   frozen                    patched rules             ECO
=====  ========================  ========================  ========================
VDD    24.0 mV (3.43%), 313 mW   24.8 mV (3.54%), 320 mW   25.7 mV (3.67%), 325 mW
VSS    37.5 mV (5.36%), 313 mW   37.9 mV (5.41%), 320 mW   38.0 mV (5.43%), 325 mW
=====  ========================  ========================  ========================

The worst VDD points lie in the centre column at y = 58.05 um (repeaters such
as rebuffer62814 at x = 237.4 um), the worst VSS points at the west end of
the middle strip (output31308 at 12.9, 73.98 um). Sign-off's drop on 16ff8ce
(4.77% and 8.52%, with its workload and the SRAMs at 2.0 mW each) stays the
figure that counts.

Build times
-----------

=================  ======  ==============  ======
view               frozen  patched rules   ECO
=================  ======  ==============  ======
GDS                181 s   187 s           214 s
LEF and netlists   8 s     10 s            12 s
SPEF               440 s   378 s           542 s
timing models      116 s   92 s            130 s
timing reports     89 s    64 s            90 s
static drop        25 s    21 s            26 s
SDC and ring map   6 s     14 s            8 s
total              865 s   766 s           1,022 s
=================  ======  ==============  ======

Two threads. The frozen and trial calls took 27.2 minutes together (1,631 s),
and the ECO call 17.0 minutes. Extraction, in OpenROAD on the final DEF, is
about half of each call. A ``make handoff`` of the frozen and ECO databases
thus takes about 31 minutes on two threads.

What failed or went unchecked
-----------------------------

* The ECO database is a work in progress of a branch that is not merged, and
  its router left markers as the frozen one did. Its views show that the
  recipe runs on it with the patched kit, nothing more. The patched-rules
  call differs from the frozen one in the extraction only.
* The LEF abstract keeps obstructions on M8, where the block's M8 straps lie,
  beyond the M1 to M7 that were asked for. It was read back and compared with
  the database's 5,452 ports and outline (no miss).
* The kit has no SRAM layout, so the SRAM cells of the GDS hold only the LEF's
  pins and outline. No DRC or LVS was run on the hand-off GDS.
* The three SPEF files are one extraction, since the rules hold one process
  corner.
* The timing models leave out the exceptions with ``-through`` or ``-to``
  (the router warns), and they were not checked against flat timing at a top.
* The drop analysis uses the default activity and an assumed 2 um source at
  each bump site.
* The ring map check compares register names, addresses, access, reset values
  and field boundaries with the interface document, not the fields' wording.
  It passed on the RTL of c9f3d09, and its case failed on the changed reset
  value as it must. CI was not run.
