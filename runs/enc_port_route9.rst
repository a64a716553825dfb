==========================================================
R13: the partition built again on the next replaced machine
==========================================================

The machine was replaced again before this session, and the build folder with it, so R12 ended in its last repair stage (``runs/enc_port_route8.rst``).
R13 builds the partition from the committed files once more, the first step of the top's next layout (T11) with the RTL of ``b3751ba``, whose floorplan reads the partition's views.
Flow of ``34be3f3``: its partition flow and scripts equal those of R12 (``29268ae``) and R11 (``9064747``); the commits since change records only.
``make back_end-enc_port NUM_THREADS=7 BACK_END_NUM_THREADS=14`` from synthesis, nice 5, beside the top's synthesis (``make synth-belchen_enc``, nice 10), started at 22:39 on a machine listed as ``Intel(R) Xeon(R) Processor @ 2.00GHz`` (15 cores, 47 GiB), as R11's and R12's.

Stages
======

.. code-block:: text

   SYNTH enc_port cells 24329 without buffers and ties 22879 flip-flops 7200 clock gates 180 macros 6
   SYNTH belchen_enc cells 38893 without buffers and ties 34676 flip-flops 14771 clock gates 242 macros 8
   stage 4_cts_tree setup WNS 4.1 ps TNS 0.0 ps hold WNS -89.2 ps
   stage 4_cts setup WNS 30.6 ps TNS 0.0 ps hold WNS -10.7 ps
   stage 5_1_grt_initial setup WNS 5.9 ps TNS 0.0 ps hold WNS -12.4 ps
   stage 5_1_grt setup WNS 9.4 ps TNS 0.0 ps hold WNS -20.3 ps
   stage 5_route setup WNS 12.3 ps TNS 0.0 ps hold WNS -18.9 ps
   stage 5_2_repair_initial setup WNS 12.3 ps TNS 0.0 ps hold WNS -18.9 ps
   [INFO RSZ-0038] Inserted 23 buffers in 17 nets.
   [INFO RSZ-0032] Inserted 895 hold buffers.
   stage 5_2_repair setup WNS 10.4 ps TNS 0.0 ps hold WNS 6.7 ps
   stage 5_3_hold_initial setup WNS 10.4 ps TNS 0.0 ps hold WNS -1.0 ps
   stage 5_3_hold_allowance setup WNS 10.4 ps TNS 0.0 ps hold WNS -11.9 ps
   [INFO RSZ-0032] Inserted 314 hold buffers.
   hold ECO: 503 cells changed, 1006 nets touched, 30888 signal nets lose their wires
   stage 5_3_hold setup WNS 11.9 ps TNS 0.0 ps hold WNS -2.5 ps
   cells 31780 area 4912.8 um2
   stage 5_4_fix_initial setup WNS 11.9 ps TNS 0.0 ps hold WNS -3.1 ps
   stage 5_4_fix_allowance setup WNS 11.9 ps TNS 0.0 ps hold WNS -15.1 ps
   ECO round: 48 cells changed, 0 clock nets touched; 31898 nets lose their wires, 1395 clock nets keep them

Detailed routes
===============

.. code-block:: text

   route        violations after each pass                          elapsed   R12
   5_route      13,382  2,340  1,743  106  5  0                     1 h 22     1 h 11
   5_2_repair   13,388  2,309  1,722  104  20  5  4  4  0           1 h 28     1 h 23
   5_3_hold     14,728  2,518  2,106  193  8  0                     1 h 40     2 h 09

Synthesis to global route took 18 minutes (22:39 to 22:57), and synthesis to the hold stage 5 h 01 min (22:39 to 03:40; R12: 5 h 17 min).
Every figure so far equals R12's, R11's and R10's, the violation counts of each detailed route among them.
The routes' times are those of ``DRT-0267`` at each route's end; the hold stage's route took 1 h 40 min, as R11's did, where R12's took 2 h 09.

The last repair stage, the finish and the views
===============================================

.. code-block:: text

   violations after each pass: 14284 2042 1561 74 9 9 0 (R11: 14284 2042 1561 74 9 9 0)
   [INFO DRT-0267] cpu time = 23:27:00, elapsed time = 01:54:43
   stage 5_4_fix setup WNS 11.7 ps TNS 0.0 ps hold WNS 3.4 ps
   stage 6_final setup WNS 11.7 ps TNS 0.0 ps hold WNS 2.1 ps
   cells 31828 area 4916.3 um2
   view_limits: max_transition 320 on 583 input pins and buses of build/enc_port/views/enc_port_FF.lib

The last repair stage's route took 1 h 55 min (R11: 1 h 49 min); the stage ended at 05:40, the GDS at 05:45 and the last corner's view at 05:48.
Synthesis to the views took 7 h 09 min (22:39 to 05:48).
Every figure equals R11's (``runs/enc_port_route7.rst``) and R10's, the violation counts of all four detailed routes among them: setup +11.7 ps and hold +2.1 ps on the final database, 31,828 cells, 4,916.3 um2.
No sign-off run was made on R13; R10's SIGNOFF PASS stands for the partition while R13's figures equal R10's.

State at hand-in
================

R13's views were written 50 minutes before the end of the session, too late for the top's floorplan to global route (2 hours in T10), let alone its detailed route; T11 was not started.
The views live in the build folder only and are lost with the machine.
