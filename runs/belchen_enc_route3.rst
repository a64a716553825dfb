==================================================================
T1: the top placed, tree and global route clean, detailed routing
==================================================================

T1 is the top's real build (``make``, ``build/belchen_enc``) with the flow of ``a4c7012`` and the partition views of R7,
placement and tree on 8 threads: the seeding of TP9 (``belchen_enc_place4.rst``) and the top's routing layers of
``session.tcl`` (M2 to M8 in global routing, M8 at no capacity, 25% adjustment on M2 and 15% on M3 to M7).

A first attempt at the global-route stage ran on R6's views; its hold repair ran 47 minutes on global-route parasitics
without finishing its first pass (below), and it was stopped. Its restart found R7's views in place and built the top
again from global placement, as the stamps asked; the figures below are that build's.

Placement and tree
==================

.. code-block:: text

   stage 3_place setup WNS 11.4 ps TNS 0.0 ps hold WNS -36.3 ps
   cells 47812 area 8079.9 um2
   trunk: 16 strip taps, north at y 231.12 um and south at 7.02 um, 2684 sinks moved to them
   ring tap column at x 16.1 um, 148 sinks
   ring tap north at x 577.5 um, 13 sinks
   writer skew: incoming -129.4 ps, outgoing 302.7 ps, 6 BUFx4 stages
   [INFO RSZ-0046] Found 10336 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 5766 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.
   stage 4_cts setup WNS -46.3 ps TNS -1987.5 ps hold WNS -209.7 ps
   cells 57891 area 9456.8 um2

Global route
============

``make grt-belchen_enc`` (pin access, 30 congestion iterations) converged:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1819156        465547           25.59%             0 /  0 /  0
   M3             2527707        473091           18.72%             0 /  0 /  0
   M4             1975795        516285           26.13%             0 /  0 /  0
   M5             1893458         85816            4.53%             0 /  0 /  0
   M6             1258542        286769           22.79%             0 /  0 /  0
   M7             2994214         90917            3.04%             0 /  0 /  0
   Total         12468872       1918425           15.39%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1229778 um
   stage 5_1_grt_initial setup WNS -57.7 ps TNS -625.2 ps hold WNS -318.4 ps
   [INFO RSZ-0034] Found 153 slew violations.
   [INFO RSZ-0038] Inserted 220 buffers in 153 nets.
   [INFO RSZ-0094] Found 23 endpoints with setup violations.
   final |  5 | 44 | 12 | 0 | 3 | +0.0% | 10.308 | 0.0 | 0.0 | 0 | u_counters7.g_counter\[0\].u_high_gate.u_icg/ENA
   stage 5_1_grt setup WNS -44.4 ps TNS -473.8 ps hold WNS -368.5 ps
   cells 58118 area 9506.6 um2
   worst clock slew 307.2 ps at clock_half0_repeater/A
   congestion markers 0

The first global route of the top without overflow. Setup repair met +10.3 ps on the global route's parasitics, and
the stage's summary after legalisation (one cell moved 99.1 um) and the incremental route reads -44.4 ps; the routed
repair stage times the extracted wiring.

Hold at the top
===============

The flow's hold after the tree: 10,336 endpoints at FF, of which the tree stage's bounded repair mends 5,766 before its
buffer bound. A probe on the first attempt's tree database (FF, placement parasitics) grouped the endpoints that still
miss by start and end:

.. code-block:: text

   count   worst   start -> end (pin)
     512   -66.2   in_data -> u_in_slice3.g_group /D      (and alike at every port: about 4,000 endpoints)
     182   -13.2   u_counters7.g_counter -> u_counters7.g_counter /D   (snapshot registers behind their clock gate)
      90  -134.8   u_counters3.g_counter -> u_cfg_writer.g_broadcast /SI
      67  -155.6   u_counters4.g_counter -> u_cfg_writer.g_broadcast /SI
      64  -118.2   u_ring_node.response_n -> ring_out_data /D

- Packet-buffer inputs: ``in_data[700]`` into ``u_in_slice2.g_group[3].skid_bits[14]`` misses by 56.1 ps. The budget's
  reference arrives at 397.0 ps (early), the register's clock at 473.3 ps (late): the input slices' registers stand
  about 34 ps after the mean arrival that the budget counts from, and OCV adds 5% on each side of 430 ps of insertion.
  About five BUFx2 at FF would mend each of 4,000 endpoints.
- Counter snapshot registers sit behind a clock gate and get their clock about 60 ps after the counter registers beside
  them (CRPR credits 42.4 ps of it).
- The broadcast registers' clock is delayed by the writer skew (6 BUFx4 stages) for their cfg_free paths; the scan
  chains, stitched by placement, pass from counter flip-flops into them, which costs up to 156 ps of hold at the scan
  input.

The routed repair stage therefore repairs clock slew, slew, capacitance and setup only, and hold at the top is left to
a stage of its own once these causes are removed (``flow/belchen_enc/repair.tcl``).

Detailed route
==============

``detailed_route`` stopped at once with ``[ERROR DRT-0509] -bottom_routing_layer is deprecated. Use set_routing_layers
command instead.``: the top's stages had never reached it. The detail step now sets ``set_routing_layers -signal M2-M7
-clock M4-M7`` before ``detailed_route`` (M8 stays in range for global routing only), and the routed repair stage does
the same. The detail step ran again from T1's ``5_1_grt.odb`` (``make route-belchen_enc -o build/belchen_enc/5_1_grt.odb``,
since the change to ``route.tcl`` touches only its detail step; the global-route stamp stays stale, and a full ``make``
redoes that stage), on 8 threads:

.. code-block:: text

   [INFO DRT-0157] Number of guides:     683722
   pass 0: 29,247 violations (42 min)    pass 1: 4,639 (55 min)    pass 2: 2,696 (21 min)
   pass 3: 182 (10 min)                  pass 4: 54 (4 min)         passes 5 and 6: 31, 29

After the first pass the violations lay almost all on M2 and M3 (end-of-line keep-out, recheck, metal spacing and
shorts: the strips' dense clusters of flip-flops), none on M8 or M9:

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    553      0    481      0    178      0     24      0
   EOL                  0   1216      0    237      0    271      0     54      0     12      0     14
   Metal Spacing        2    633      0   1559      0   1226      0    161      0    181      0     18
   Recheck             33   4082      0   2675      0   1016      0    362      0    183      0     13
   Short                0   2649    172    739     15   1102     81    132     67    458     16      3
   eolKeepOut           0   6222      0    841      0   1278      0    207      0     39      0     42
   Total wire length = 1111330 um.

The route was at 29 violations after its seventh pass, and still running, when the session ended (about 2 h 30 min
after it started). Its routed repair, finish, GDS and the top's whole
sign-off run have not run.

Early sign-off run
==================

``signoff run signoff/belchen_enc.toml --early build/belchen_enc/5_1_grt.odb`` on T1's global-route database:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement    2 of 2 items passed, 16 s
   PASS  exceptions   3 of 3 items passed, 79 s
   PASS  constrained  19 of 19 items passed, 79 s
   PASS  sdc          21 of 21 items passed, 83 s
   SIGNOFF PARTIAL belchen_enc (not signed off): 5 passed; not run: design, bench, ...
