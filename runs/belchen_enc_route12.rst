=====================================================================
T10: the top laid out with the RTL of b3751ba, to its detailed route
=====================================================================

T10 is the first layout of the top with the RTL of ``b3751ba`` (ring node crossings, ``runs/rtl_ring_crossings.rst``).
It runs on R11's partition views (``runs/enc_port_route7.rst``), from the top's synthesis of that RTL (38,893 cells, 14,771 flip-flops), with the flow of ``fc6480b``: T9's flow (``2b62bed``) with resume folders for the top's detailed routes; the scripts of floorplan, placement, tree and global route are T9's, and the SDC differs from T9's in two comments only.
``make grt-belchen_enc NUM_THREADS=14 TOP_NUM_THREADS=14`` (nice 5), beside the partition's late kit ECO on 6 threads at nice 19 (E7, R11 record).

Stages
======

.. code-block:: text

   3_place:  partition outputs: 8 buffers on cfg_free
             stage 3_place setup WNS 11.7 ps TNS 0.0 ps hold WNS -20.2 ps        cells 48740, area 8070.2 um2
   4_cts:    stage 4_cts_tree setup WNS -148.1 ps TNS -6326.6 ps hold WNS -214.6 ps
             [INFO RSZ-0038] Inserted 1753 buffers in 174 nets.
             hold repair call 1: 14876 cells added, worst hold 8.0 ps
             stage 4_cts setup WNS -30.3 ps TNS -1023.0 ps hold WNS 5.7 ps
   5_1_grt:  stage 5_1_grt_initial setup WNS -9.1 ps TNS -174.5 ps hold WNS -72.2 ps
             [INFO RSZ-0038] Inserted 110 buffers in 76 nets.
             [INFO RSZ-0094] Found 182 endpoints with setup violations.
                 final | 0 | 160 | 208 | 0 | 21 | +0.0% | 25.001 | 0.0 | 0.0 | 0 | u_counters7.g_counter\[3\].carry$_SDFF_PN0_/D
             [INFO RSZ-0051] Resized 160 instances: 73 up, 0 up match, 0 down, 87 VT
             stage 5_1_grt setup WNS 4.9 ps TNS 0.0 ps hold WNS -67.5 ps
             cells 68448 area 10173.5 um2
             clock latency 400.8 to 970.6 ps, spread 569.9 ps
             worst clock slew 148.0 ps at wire46751/A
             hold endpoints by pin: SI 1 D 1
             SLVT 166 cells, 0.2%
             congestion markers 0

.. list-table::
   :header-rows: 1

   * - figure
     - T9 (RTL before b3751ba)
     - T10
   * - 3_place setup, hold
     - +9.5 ps, -20.1 ps
     - +11.7 ps, -20.2 ps
   * - 4_cts setup, hold
     - -25.6 ps, +2.7 ps
     - -30.3 ps, +5.7 ps
   * - 5_1_grt setup, hold
     - +0.6 ps, -6.8 ps
     - +4.9 ps, -67.5 ps
   * - cells, area at 5_1_grt
     - 69,708, 10,272.7 um2
     - 68,448, 10,173.5 um2
   * - clock latency at 5_1_grt
     - 402.1 to 942.0 ps
     - 400.8 to 970.6 ps
   * - pins over the slew limit at 5_1_grt
     - 69 (worst 454.7 ps)
     - 44 (worst 472.3 ps, ``wire46998/A``)

The RTL change adds four flip-flops and a few gates to the north strip, and the placement, tree and repairs took a different course from T9's from global placement on; the figures stay in T9's range.
The global route stage's repair to 25 ps (208 buffers, 160 cells resized, 87 of them to another threshold voltage, 21 pin swaps) took setup from -9.1 ps to +25.0 ps on its estimates, and the full route after it left +4.9 ps, with no overflow.

Hold at global route
--------------------

Hold misses on two endpoints, by 67.5 ps at SS on one of them (``5_1_grt_hold_SS.txt``): a scan hop from ``u_out_slice4.skid_valid`` in the south strip to ``u_cfg_writer.g_broadcast[0].broadcast_bits_n[31]/SI`` in the north strip, launched at 617.7 ps of clock latency and captured at 945.3 ps.
Its data path is four hold buffers and three wire buffers, one of which (``wire46635``) drives 30.9 fF across the row; the tree stage's hold repair had left every endpoint at +8.0 ps or more on its estimates, and the global route's parasitics and the stage's repairs took it to -67.5 ps.
At FF the same path has -29.7 ps.
It is left to the routed repair stage, whose hold repair works on the route's extraction; in T9 the global route stage left -6.8 ps on one D pin.

Crossings on the placed netlist
===============================

``signoff run signoff/belchen_enc.toml --only crossings -D odb=build/belchen_enc/3_place.odb --out build/signoff/belchen_enc.crossings``:

.. code-block:: text

   PASS  crossings    9 of 9 items passed, 97 s
         note: listed with a reason, and not verified: other/rst_n, other/u_counters*.g_counter*.snapshot_*
   SIGNOFF PARTIAL belchen_enc (not signed off): 1 passed

The new synchroniser of the core reset into ``clk`` (``u_core_reset_ring_sync``) has the structure its ``[[crossing]]`` entry states; the counter snapshot words' entry (scheme ``other``) is listed with its reason and not verified by the check, as before.

Timing of the stages
====================

Global placement took 38 minutes, placement 10, tree stage 19, global route stage 54: floorplan to global route took 2 h 01 min (T9: 1 h 12 min on the earlier machine).

Detailed route
==============

``make route-belchen_enc NUM_THREADS=14 TOP_NUM_THREADS=14`` (nice 5) started on the global route database at once, the first top route with a resume folder (``build/belchen_enc/5_route.resume``, ``flow/belchen_enc/resume.tcl``):

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 39696.
   [INFO DRT-0267] cpu time = 19:32:37, elapsed time = 01:32:15, memory = 15210.20 (MB), peak = 19348.88 (MB)
   [INFO DRT-0199]   Number of violations = 8451.
   [INFO DRT-0267] cpu time = 26:56:36, elapsed time = 02:06:23, memory = 15461.52 (MB), peak = 20653.14 (MB)
   [INFO DRT-0199]   Number of violations = 5797.
   [INFO DRT-0267] cpu time = 11:27:21, elapsed time = 00:58:42, memory = 15341.45 (MB), peak = 20653.14 (MB)

The first pass ended with 39,696 violations (T9: 42,704) in 1 h 32 min, against T9's 53 minutes on the earlier machine (1.74 times), with a peak of 19.3 GB; its database was written to the resume folder (``call_1/drt_iter0.odb``, 183 MB) as the pass ended.
The second and third passes ended with 8,451 and 5,797 violations (T9: 8,770 and 6,020) in 2 h 06 min and 59 min (T9: 78 and 45 minutes; 1.62 and 1.30 times), and each pass's database was written to the resume folder as it ended (``drt_iter1.odb``, ``drt_iter2.odb``).
The fourth pass ended with 630 violations (T9: 379) at 5 h 15 min from the router's start, its database written as ``drt_iter3.odb``. The counts follow T9's closely. At T9's pass times and these ratios the whole route takes about 7 hours here, an estimate.

State at hand-in
================

The detailed route was in its fifth pass when this record was written, 5 h 20 min after it started.
The build folder holds T10's databases to global route and the first four passes' databases in the resume folder; if it is kept, ``make route-belchen_enc TOP_NUM_THREADS=14`` runs the stage again with the same stamp and goes on from the newest pass database that opens, and the stage's log names it.
The routed repair stage, the last repair stage, the finish, the views, the late kit ECO and the whole sign-off run of T10 have not run.

End of T10
==========

Before the next session the machine was replaced, and the build folder with it: T10's databases, its resume folder and R11's views were lost, and its detailed route was never taken up again.
T10 therefore ends in the fifth pass of its detailed route, with the figures above; its routed repair stages, finish, views and sign-off never ran.
The next layout of the same RTL and flow starts with the partition built again (R12, ``runs/enc_port_route8.rst``), since the top's floorplan reads the partition's views.
