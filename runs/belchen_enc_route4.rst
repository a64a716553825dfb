=====================================================================
T1 routed: detailed route, routed repair, finish, GDS and sign-off
=====================================================================

T1's detailed route (``belchen_enc_route3.rst``; flow of ``a4c7012`` with the detail step's layer setting of
``fd92892``, partition views of R7, 8 threads) finished:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 29247.   (pass 0)
   then 4639, 2696, 182, 54, 31, 29, 29, 2, and after the last pass:
   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 1109535 um.
   Total number of vias = 726473.
   Total wire length on LAYER M2 = 257436 um.    M3 280672, M4 303219, M5 50515, M6 166182, M7 51510, M8 0, M9 0
   [INFO DRT-0267] cpu time = 17:08:25, elapsed time = 02:40:32, memory = 14639.22 (MB), peak = 17822.78 (MB)
   [INFO ANT-0002] Found 0 net violations.
   wrote build/belchen_enc/5_route.odb

A stop of the machine ended the stage during its extraction, after the database was written, so the stage's
last lines (extraction, SPEF and reports: ``route.tcl`` from ``extract_parasitics`` on) ran in a session of their own
on that database, with the same commands:

.. code-block:: text

   stage 5_route setup WNS -147.5 ps TNS -3074.2 ps hold WNS -263.2 ps
   cells 58118 area 9506.6 um2
   clock latency 221.4 to 1029.1 ps, spread 807.6 ps
   worst clock slew 240.1 ps at wire37616/A
   hold endpoints by pin: SI 1431 D 6384 ENA 7

Setup on the routed wiring
==========================

The worst setup path runs from ``out_ready[2]`` through its input buffer and an AND3 into a chain of wire buffers to
the counter ``u_counters2.out_bytes[0]`` (-147.5 ps at SS); a single stage of that chain (``wire45204``, a BUFx16f
driving 49 fF, into ``wire37827``) takes 332.9 ps, where global route had estimated the path at -44.4 ps. The
router put 9% of the wire length on M5 and M7 and 76% on M2 to M4; which layers that one wire took was not read.

Clock trees
===========

The worst clock slew, 240.1 ps at ``wire37616/A``, lies on the ``ring_clk`` wire from the west column to the ring tap
in the north strip (a chain of BUFx6f, 85.5 ps on one stage at FF). The ``ring_clk`` tree is not balanced: the hold
registers of the ring node on the north tap get their clock at 424.2 ps (FF), the response registers on the column
tap at 122.3 ps, and the budget's reference (``at_mean_arrival ring_clk``) is a register on the north tap, so the
``ring_out_data`` ports miss hold by up to 215.3 ps.

Hold at the top on the routed wiring
=====================================

A probe on ``5_route.odb`` with its SPEF (FF, scan enable free, as in the flow's stages) read the worst path into
each group:

.. code-block:: text

   -111.9  in_data[768] -> u_in_slice3.g_group[0].skid_bits[0]/D
   -102.5  in_len[13] -> u_in_slice0.g_group[4].skid_bits[44]/D
    -70.1  in_len[42] -> u_counters3.in_bytes[0]/D
    -46.1  out_ready[0] -> u_out_slice0.head_valid/D
   -190.7  u_counters4.g_counter[1].high[29] -> u_cfg_writer.g_broadcast[0].broadcast_bits_n[31]/SI
    -55.2  u_counters4.g_counter[1].snapshot_high_n[21] -> u_counters3.g_counter[0].snapshot_low_n[18]/SI
   -215.3  u_ring_node.response_n[45] -> ring_out_data[45]

The packet-buffer path in full: the budget's reference pin (``at_mean_arrival clk``) is
``g_port_reset[4].u_port_reset_sync.stage2`` on the north tap of column 4, whose clock arrives at 435.7 ps (early,
FF); the slice register's clock leaves the trunk at ``clock_root`` for the other half, runs through tap 3's six
BUFx4 delay stages, the slice's clock gate and two more levels, and arrives at 547.0 ps (late). The two share only
``clock_root``, so OCV counts on some 500 ps of insertion on each side without credit, and the data path is one
input buffer (11 ps). The misses are therefore structural: the top's registers that take a port directly stand at
the end of about 500 ps of tree, after the reference register, and would each need about 110 ps of delay (some eight
BUFx2 at FF) on the data side. Moving the cause rather than padding 4,000 inputs needs a top run from the tree stage:
the registers that take a port directly on a shorter branch of the tree, and the ``ring_clk`` tree balanced between its
column and north taps; neither has been tried. An earlier clock at the slices also takes the same margin from their
paths into the partitions' ports, whose hold has not been read for it.

Routed repair (stopped)
=======================

``make repair-belchen_enc`` (``flow/belchen_enc/repair.tcl``, 8 threads) on that database: clock slew, electrical
repair and setup, then only the changed nets routed again:

.. code-block:: text

   stage 5_2_repair_initial setup WNS -147.5 ps TNS -3074.2 ps hold WNS -263.2 ps
   clock slew: 26 drivers over 55 ps, 18 changed
   [INFO RSZ-0038] Inserted 346 buffers in 302 nets.
   [INFO RSZ-0051] Resized 17 instances: 8 up, 0 up match, 0 down, 9 VT
   repair changed 413 cells and 817 nets; 471 wires destroyed
   [ERROR DRT-1231] Pin u_out_slice2.g_group\[2\].skid_bits\[40\]$_DFF_P_/SE does not have access point
   detailed_route stopped (run 1) at 1 pins without access points: 944 nets around them lose their wires
   [INFO DRT-0199]   Number of violations = 17429.
   [INFO DRT-0199]   Number of violations = 2782.
   [ERROR DRT-1231] Pin u_counters5.g_counter\[0\].snapshot_low_n\[8\]$_DFF_P_/SE does not have access point
   detailed_route stopped (run 2) at 1 pins without access points: 147 nets around them lose their wires
   [INFO DRT-0199]   Number of violations = 19908.
   Total wire length = 1113086 um.

Setup repair met +10.9 ps in its own timing (the changed nets timed from their pins). The router stopped on a scan
enable pin beside a repaired cell; each new ``detailed_route`` call in the session then routed the whole die again
(wire length 1.11 million um, as in the route stage), and the second stop came after two passes of the second call.
The stage was stopped after 2 h 40 min, at the third call's first pass. The finish now starts from the detailed route
(``flow/top.mk``, ``finish.tcl``), and the routed repair stays out of the chain until its router restarts are
settled; T1's final database therefore carries the route stage's timing.

Finish and GDS
==============

``make final-belchen_enc`` first stopped at ``[ERROR DPL-0050] No fillers found for SLVTN.``: the strips hold SLVT
cells, and the top filled with the LVT fillers alone. With both flavours, as the partition fills:

.. code-block:: text

   stage input build/belchen_enc/5_route.odb
   [INFO DPL-0001] Placed 1402641 filler instances.
   renamed 0 nets that shared an instance's name
   stage 6_final setup WNS -147.5 ps TNS -3074.2 ps hold WNS -263.2 ps
   wrote build/belchen_enc/6_final.gds

The picture ``runs/belchen_enc_routed.png`` is drawn from ``6_final.def`` (``make picture-routed-belchen_enc``).

Whole sign-off run
==================

``signoff run signoff/belchen_enc.toml --record --out build/signoff/belchen_enc.t1`` (1 h 43 min):

.. code-block:: text

   PASS  size         2 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed
   OPEN  equiv        5 of 6 items passed
           fail macros: 8 of 4592 macro inputs differ from the synthesised netlist: u_port0/scan_in[0], ...
   OPEN  rtl          4 of 6 items passed
           fail registers: 16 of 14759 registers' next states differ from the RTL: u_in_slice0.g_input_side.ready_q, ...
   PASS  mutants      2 of 2 items passed
   OPEN  ir           0 of 2 items passed
           fail drop/VDD: 11.393 % (at most 2), 71.8 mV at u_port3 (529.2, 114.324)
           fail drop/VSS: 10.604 % (at most 2), 66.8 mV at clkbuf_3_6__f_clock_gated_226 (1151.6, 11.88)
   OPEN  electrical   7 of 13 items passed
           fail slew/func/SS: 186 pins over; worst wire37761/A 0.8497 ns (at most 0.32), wire37759/A 0.8025 ns (at most 0.32)
   OPEN  slack        15 of 30 items passed
           fail setup/func/SS: -0.1725 ns (at least 0), out_ready[2] to u_counters2.out_bytes[0]$_SDFF_PN0_/D; 56 of 34264 endpoints miss
           fail hold/func/FF: -0.19068 ns (at least 0), u_counters4.g_counter[1].high[29]$_SDFF_PN0_/QN to u_cfg_writer.g_broadcast[0].broadcast_bits_n[31]$_DFF_P_/SI; 7624 of 33996 endpoints miss
           fail output_hold/func/FF: -0.21091 ns (at least 0), u_ring_node.response_n[45]$_DFF_P_/QN to ring_out_data[45]; 65 of 2418 endpoints miss
           fail hold/shift/SS: -0.34696 ns (at least 0), u_ring_node.g_hold[2].hold_bits[52]$_DFF_P_/QN to u_cfg_writer.g_broadcast[3].broadcast_bits_n[0]$_DFF_P_/D; 5432 of 34264 endpoints miss
   OPEN  clocks       6 of 13 items passed
           fail port_skew/func/SS/clk: 0.14789 ns (at most 0.04705), u_out_slice7.room$_SDFF_PN1_/CLK at 0.5809, mean 0.7288; 1696 of 7290 port registers over
           fail port_skew/func/SS/ring_clk: 0.3593 ns (at most 0.25), u_ring_node.message[14]$_DFF_P_/CLK at 0.2069, mean 0.5662; 136 of 136 port registers over
           pass slew/func/TT: 56.787 ps (at most 60), u_cfg_writer.g_broadcast[4].broadcast_bits_n[49]$_DFF_P_/CLK; 0 of 14759 pins over
   PASS  goals        4 of 4 items passed
   figures: ... cell_area_um2=9506.6 wire_length_um=1.1095e+06 power_mw=400.36 period_ns=0.941 setup_slack_ns=-0.1725 hold_slack_ns=-0.34696 timed_endpoints=73355 ...
   SIGNOFF FAIL belchen_enc (not signed off): 7 passed; failed: gatesim, structure, crossings, placement, macros, grid, routing, antenna, power, drc, lvs, corners, parasitics, sdc, constrained, exceptions, levels, record; open: equiv, rtl, ir, slack, clocks, electrical; not applicable: frozen, rebuilt, faults

The eighteen checks listed as failed fail on one item each, ``nothing fails under the pending row ...: remove the
row``: their own items all passed (gate-level simulation, structure, crossings, placement, macros, grid, routing,
power, DRC, LVS, corners, parasitics, SDC, constraints, exceptions, levels; antenna has nothing to judge, and record
wrote the run's figures). Those rows were written before the top had a final database and are now removed from
``signoff/pending``; the run was not repeated with the corrected list. The six open checks are the top's real
misses, each with its row in ``signoff/pending``. Power 400.36 mW, 358.04 mW of it in the eight partitions, is an
estimate on the SRAMs' typical views.

- equiv and rtl: the flow stitches the top's own flip-flops ahead of the first partition, so ``u_port0/scan_in``
  comes from top scan flip-flops where the RTL ties it to the ``scan_in`` ports. The 16 registers that differ from
  the RTL are the input slices' ``ready_q``, whose next state reads the partition's ``in_ready``; ``rtl/enc_port.v``
  drives that output combinationally from the partition's ``out_ready`` input (``in_ready = advance & ready_q``).
  That this is why they differ is a reading of the design, not a proof.
- ir: the drop peaks inside partition 3 (VDD) and at the east end of the south strip (VSS), about five times the
  top's 2%; the top's grid (6 straps per net on M8, 29 on M9, ``make targets``) has not been sized for the
  partitions' 358 mW.
- electrical, slack and clocks: the causes read above (long wires on the lower layers, ports' capture registers at
  the end of 500 ps of tree, the ``ring_clk`` taps 300 ps apart); the routed repair that would mend slew and setup is
  out of the chain.

Own checks on T1
================

.. code-block:: text

   FLAT FAIL setup -177.0 ps in func SS, hold -263.2 ps in func SS, setup -8.4 ps in func FF, hold -210.9 ps in func FF, hold -278.5 ps in shift SS, hold -221.2 ps in shift FF; setup WNS -177.0 ps (func SS), hold WNS -278.5 ps (shift SS), slice-to-partition skew -125.8 to 153.2 ps
   SCAN PASS belchen_enc: 9 chains, 72359 flops, lengths 8960 8960 8960 8960 8960 8960 8960 8961 678, every pattern bit returned
   TARGETS FAIL enc_port: utilisation 51.6%, outside 48 +- 2%
   targets of belchen_enc in build/belchen_enc/6_final.odb
     SLVT 1.1% of 58118 cells
     outline 1171.9 x 246.2 um, 4.76:1
     8 partitions in a row, channels up to 7.78 um
     4842 signal pins
     straps VDD 6 on M8, VDD 29 on M9, VSS 6 on M8, VSS 29 on M9

Flat timing reads the top's worst setup path 4.5 ps worse than sign-off's (-177.0 against -172.5 ps), and its hold
in shift 68 ps better (-278.5 against -347.0 ps), with its own modes' case settings. The top meets every target of
``make targets``; the partition misses utilisation.
