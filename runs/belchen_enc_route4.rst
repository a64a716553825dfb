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

The previous session's stop ended the stage during its extraction, after the database was written, so the stage's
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
