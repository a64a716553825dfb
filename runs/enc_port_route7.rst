=====================================================
R11: the partition built again on a slower machine
=====================================================

The machine was replaced again, and the build folder with it: no database of either level was left.
R11 builds the partition from the committed files, with the flow of ``bb3a41c`` (the partition's flow and scripts equal those of R10; the commits since ``a495363`` change the top's RTL, bench, documents and records only, and the partition's synthesised netlist is byte for byte R10's, ``runs/rtl_ring_crossings.rst``):
``make back_end-enc_port NUM_THREADS=7 BACK_END_NUM_THREADS=14`` from synthesis, nice 5, as R10.
It is the first step of laying out the top with the RTL of ``b3751ba``, whose floorplan needs the partition's views.

Stages
======

.. code-block:: text

   SYNTH enc_port cells 24329 without buffers and ties 22879 flip-flops 7200 clock gates 180 macros 6
   stage 4_cts_tree setup WNS 4.1 ps TNS 0.0 ps hold WNS -89.2 ps
   stage 4_cts setup WNS 30.6 ps TNS 0.0 ps hold WNS -10.7 ps
   stage 5_1_grt_initial setup WNS 5.9 ps TNS 0.0 ps hold WNS -12.4 ps
   stage 5_1_grt setup WNS 9.4 ps TNS 0.0 ps hold WNS -20.3 ps
   stage 5_2_repair_initial setup WNS 12.3 ps TNS 0.0 ps hold WNS -18.9 ps
   stage 5_2_repair setup WNS 10.4 ps TNS 0.0 ps hold WNS 6.7 ps     895 hold and 23 slew buffers
   stage 5_3_hold_initial setup WNS 10.4 ps TNS 0.0 ps hold WNS -1.0 ps
   stage 5_3_hold_allowance setup WNS 10.4 ps TNS 0.0 ps hold WNS -11.9 ps
   stage 5_3_hold setup WNS 11.9 ps TNS 0.0 ps hold WNS -2.5 ps      314 hold buffers, 503 cells changed
   stage 5_4_fix_initial setup WNS 11.9 ps TNS 0.0 ps hold WNS -3.1 ps
   stage 5_4_fix_allowance setup WNS 11.9 ps TNS 0.0 ps hold WNS -15.1 ps
   (5_4_fix's round: 43 hold and 3 slew buffers, 48 cells changed; its detailed route had not ended)

Every figure so far equals R10's (``runs/enc_port_route6.rst``), and the detailed routes of ``5_route`` and ``5_2_repair`` passed through the same violation counts, so the flow repeats on a third machine.

Speed of this machine
=====================

This machine's processors are listed as ``Intel(R) Xeon(R) Processor @ 2.00GHz`` (15 cores, as before).
Synthesis to global route took 19 minutes, but detailed routing is much slower than on R10's machine, with the same 14 threads:

.. code-block:: text

   route        violations after each pass                          elapsed   R10
   5_route      13,382  2,340  1,743  106  5  0                     1 h 25     36 min
   5_2_repair   13,388  2,309  1,722  104  20  5  4  4  0           1 h 26     36 min
   5_3_hold     14,728  2,518  2,106  193  8  0                     1 h 40     56 min

The first three passes of ``5_route`` took 22, 27 and 19 minutes (cpu time 17 h 21 min over 1 h 25 min: about 12 threads busy on average).
At the ratio of these stages (2.35, 2.40 and 1.78) the partition's four detailed routes take about 6 to 7 hours here against 3 hours, and the top's detailed route, 4 h 18 min in T9, about 10 hours: longer than one working session, which ends every run it stops.
This is an estimate from the partition's ratios, not a measurement of the top.

A detailed route in pieces
==========================

Since no session here can hold the top's detailed route in one run, a scratch trial asked whether the router takes up a route that an earlier run left unfinished.
It ran on the flow's own example block (``gcd`` of the ASAP7 platform, built to global route by the flow's Makefile in ``/tmp``, one thread), not on this project's design:

.. code-block:: text

   run                                                     passes (violations after each)   elapsed
   whole route from 5_1_grt (-droute_end_iter 64)          63  9  8  0                      1 min 42 s
   first pass only (-droute_end_iter 0), database written  63                               20 s
   route again from that database (-droute_end_iter 64)    49  49  49  0                    55 s

The second call read the wires of the first, went on from them, and ended with no violation (its fourth pass, a guide-tile pass, cleared the 49 that the first three left).
So the top's route can be cut into stages that each write a database and fit a session; whether the second piece is as short at the top's size was not tried.

Last repair stage, finish and views
===================================

In the next session, with the build folder kept, ``make back_end-enc_port NUM_THREADS=7 BACK_END_NUM_THREADS=14`` (nice 5, flow of ``9064747``, whose partition flow equals ``bb3a41c``'s) went on from ``5_3_hold.odb``: the stamps of the earlier stages matched by content, so the last repair stage ran again from its start, then the finish, the GDS and the views.

.. code-block:: text

   stage 5_4_fix_initial setup WNS 11.9 ps TNS 0.0 ps hold WNS -3.1 ps
   stage 5_4_fix_allowance setup WNS 11.9 ps TNS 0.0 ps hold WNS -15.1 ps
   [INFO RSZ-0032] Inserted 43 hold buffers.
   ECO round: 48 cells changed, 0 clock nets touched; 31898 nets lose their wires, 1395 clock nets keep them
   violations after each pass: 14284 2042 1561 74 9 9 0
   [INFO DRT-0267] cpu time = 23:15:09, elapsed time = 01:48:59, memory = 17099.40 (MB), peak = 21405.32 (MB)
   stage 5_4_fix setup WNS 11.7 ps TNS 0.0 ps hold WNS 3.4 ps
   stage 6_final setup WNS 11.7 ps TNS 0.0 ps hold WNS 2.1 ps
   cells 31828 area 4916.3 um2
   view_limits: max_transition 320 on 583 input pins and buses of build/enc_port/views/enc_port_SS.lib (TT and FF the same)

Every figure equals R10's, the violation counts of the last detailed route among them; the route took 1 h 49 min against R10's 55 minutes (1.98 times).
So R11 ends where R10 ended, and the top's floorplan can read its views (``build/enc_port/views``).
No sign-off run was made on R11; R10's SIGNOFF PASS stands for the partition, whose flow, netlist and stage figures are R10's.

E7: the late kit ECO on R11, not ended
======================================

``make eco-enc_port views-eco-enc_port NUM_THREADS=6 BACK_END_NUM_THREADS=6`` (nice 19, flow of ``fc6480b``, whose partition ECO flow equals E6's) started on R11's final database beside the top's stages of T10 (``runs/belchen_enc_route12.rst``):

.. code-block:: text

   late kit: 0 banned instances in the frozen database
   stage 7_eco_initial   setup WNS -14.1 ps TNS -37.9 ps hold WNS 6.0 ps
   stage 7_eco_allowance setup WNS -14.1 ps TNS -37.9 ps hold WNS -4.8 ps
   ECO round: 38 cells changed, 0 clock nets touched; 31946 nets lose their wires, 1395 clock nets keep them
   violations after each pass: 14158 2021 (third pass at 60%, 1600 violations, when it was ended)

Up to where it was ended its figures equal E5's and E6's.
Once the top's detailed route took 14 threads, the ECO at nice 19 got little of the machine and could not end inside the session, so it was ended during its third pass to leave the cores to the top's route; it writes no resume database, and its next run starts again from R11's final database.
E5's SIGNOFF PASS stays the ECO version's sign-off.
