======================================================================
T9: the top built again on a new machine, to global route
======================================================================

T9 builds the top again from the committed files on the new machine, from synthesis and its floorplan, on R10's partition views (``runs/enc_port_route6.rst``), with the flow of ``2b62bed``: T8's flow with the global route stage's setup repaired to 25 ps.
``make grt-belchen_enc NUM_THREADS=8 TOP_NUM_THREADS=8``, beside the partition's sign-off and ECO.

Why the margin
==============

In T8 the global route stage's repair reached +10.1 ps on its estimates (the flow's 10 ps margin), and the full global route after it left -14.8 ps: the route moved paths that the repair had not changed, as the routed rounds' reroutes do (T7 record).
The stage now repairs setup to 25 ps, as the routed rounds do.

The run
=======

.. code-block:: text

   SYNTH belchen_enc cells 38828 without buffers and ties 34624 flip-flops 14767 clock gates 242 macros 8
   3_place:  partition outputs: 8 buffers on cfg_free
             stage 3_place setup WNS 9.5 ps TNS 0.0 ps hold WNS -20.1 ps        cells 49148, area 8112.0 um2
   4_cts:    stage 4_cts_tree setup WNS -114.9 ps TNS -7661.2 ps hold WNS -199.2 ps
             hold repair call 1: 15597 cells added, worst hold -142.5 ps
             hold repair call 2: 137 cells added, worst hold 1.5 ps
             hold repair call 3: 0 cells added, worst hold 1.5 ps
             stage 4_cts setup WNS -25.6 ps TNS -867.9 ps hold WNS 2.7 ps
   5_1_grt:  stage 5_1_grt_initial setup WNS -8.1 ps TNS -69.8 ps hold WNS -7.2 ps
             [INFO RSZ-0038] Inserted 125 buffers in 81 nets.
             [INFO RSZ-0094] Found 180 endpoints with setup violations.
                 final | 0 | 150 | 184 | 0 | 41 | +0.0% | 25.034 | 0.0 | 0.0 | 0 | u_counters7.g_counter\[3\].high\[31\]$_SDFF_PN0_/D
             [INFO RSZ-0051] Resized 150 instances: 43 up, 0 up match, 0 down, 107 VT
             stage 5_1_grt setup WNS 0.6 ps TNS 0.0 ps hold WNS -6.8 ps
             cells 69708 area 10272.7 um2
             clock latency 402.1 to 942.0 ps, spread 539.9 ps
             hold endpoints by pin: D 1
             SLVT 337 cells, 0.5%
             congestion markers 0

Placement and the tree stage equal T8's figure for figure, so the top's flow too repeats on another machine.
At global route the repair to 25 ps (184 buffers, 150 cells resized, 107 of them to another threshold voltage, 41 pin swaps) took setup from -8.1 ps to +25.0 ps on its estimates, and the full route after it left +0.6 ps with no negative slack: the route took 24.4 ps of the margin, as it took 24.9 ps in T8.
Hold misses on one endpoint (a D pin) by 6.8 ps, left to the routed repair stage; T8 had -7.9 ps.
The stage took 39 minutes; floorplan to global route took 1 h 12 min.

Slew at global route
====================

The stage's report (``5_1_grt_electrical.txt``, global route parasitics at SS) lists 69 pins over 320 ps, worst ``place37374/A`` at 454.7 ps; T8's probe counted 82.
The stage's electrical repair (81 nets, 125 buffers) worked on the first route, and the second route, after the setup repair and legalisation, is what the pins are over on.
A scratch session on the stage's database read three of them:

- ``place37374/A``: its driver ``_39586_`` is an ``A2O1A1O1Ixp25`` driving 12.1 fF of wire over about 37 um.
- ``wire47912/A``: a ``BUFx16f`` drives 38.1 fF from the north strip to the south (y 218 to 12 um).
- ``u_port0/cfg_wr_data[235]``: a ``BUFx3`` drives 31.6 fF over about 151 um to the partition pin (4 partition inputs are on the list).

The routed repair stage repairs slew on its own extraction; its margin is now 30% (224 ps) in place of 20%, since T7's round left two pins at 326.6 ps after its reroute of every signal net from a 256 ps repair (commit ``e67ff2c``; it changes only the routed rounds' scripts, so T9's databases stay current).

Detailed route
==============

In the next session, with the cache kept, ``make route-belchen_enc TOP_NUM_THREADS=14`` ran the route stage on T9's global route database (flow of ``67d8d49``; the route stage's script is that of ``2b62bed``), beside the partition's ECO at 4 threads and nice 19:

.. code-block:: text

   violations after each pass: 42704 8770 6020 379 104 56 24 24 1 1 1 0
   [INFO DRT-0267] cpu time = 35:52:07, elapsed time = 04:18:05, peak = 21240.95 (MB)
   stage 5_route setup WNS -39.5 ps TNS -235.0 ps hold WNS -22.7 ps
   cells 69708 area 10272.7 um2
   clock latency 384.9 to 929.6 ps, spread 544.7 ps
   worst clock slew 141.9 ps at wire47893/A
   hold endpoints by pin: D 5 SI 1

Detailed routing took 4 h 18 min (passes of 53, 78 and 45 minutes first, peak 21.2 GB) and ended with no violation.
On the stage's extraction the worst setup path lies inside ``u_counters3`` (``g_counter[0].low[2]`` into ``g_counter[0].carry``, -39.5 ps at SS), the class of T7's last endpoint; the route took 40.1 ps from the global route stage's +0.6 ps.
The electrical report lists 303 pins over the slew limit at SS, worst ``wire48083/A`` at 688.2 ps; they were not read further.
Hold misses by 22.7 ps on 6 endpoints (5 D pins, 1 SI pin).
These are what the routed repair stage (``make repair-belchen_enc``) takes on, with its 25 ps setup margin and 30% slew margin.

Not run
=======

The routed repair stage, the last repair stage, the finish, the views and the sign-off of T9 have not run: the routed repair stage routes every signal net again (about 4 hours) and could not end inside the session that ran the route.
