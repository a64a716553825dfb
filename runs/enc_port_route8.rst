=================================================
R12: the partition built again on a new machine
=================================================

The machine was replaced and the build folder with it, so T10's databases and resume folder and R11's views were lost (``runs/belchen_enc_route12.rst``).
R12 builds the partition from the committed files, the first step of the next layout of the top with the RTL of ``b3751ba``, whose floorplan reads the partition's views.
Flow of ``29268ae``: its partition flow and scripts equal those of R11 (``9064747``); the commits since change the top's resume folders, the CI steps and the records only.
``make final-enc_port NUM_THREADS=7 BACK_END_NUM_THREADS=14`` from synthesis, nice 5, beside the top's synthesis (``make synth-belchen_enc``, nice 10), to be followed by ``make views-enc_port`` with the same settings.
This machine's processors are listed as ``Intel(R) Xeon(R) Processor @ 2.00GHz`` (15 cores, 47 GiB), as R11's.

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
   stage 5_4_fix_initial setup WNS 11.9 ps TNS 0.0 ps hold WNS -3.1 ps
   stage 5_4_fix_allowance setup WNS 11.9 ps TNS 0.0 ps hold WNS -15.1 ps

Detailed routes
===============

.. code-block:: text

   route        violations after each pass                          elapsed   R11
   5_route      13,382  2,340  1,743  106  5  0                     1 h 11     1 h 25
   5_2_repair   13,388  2,309  1,722  104  20  5  4  4  0           1 h 23     1 h 26
   5_3_hold     14,728  2,518  2,106  193  8  0                     2 h 09     1 h 40

Every figure so far equals R11's and R10's (``runs/enc_port_route7.rst``, ``runs/enc_port_route6.rst``), the violation counts of each detailed route among them.
The routes' times do not follow one ratio to R11's: ``5_route`` took 1 h 11 min (0.84 times R11's), ``5_2_repair`` 1 h 23 (0.97 times) and ``5_3_hold`` 2 h 09 (1.29 times; its first three passes took 29, 45 and 34 minutes against 16, 25 and 19 in ``5_2_repair``, with the same threads and nothing else running).
The cause of the slower third route was not looked into; the machine's speed seen from inside varies by more than its processor listing shows.

State at hand-in
================

Synthesis to the hold stage took 5 h 17 min (06:26 to 11:43).
The last repair stage (``5_4_fix``) was in its detailed route when this record was written; up to there it equals R11's:

.. code-block:: text

   ECO round: 48 cells changed, 0 clock nets touched; 31898 nets lose their wires, 1395 clock nets keep them
   violations after each pass: 14284 2042 1561 74 (R11: 14284 2042 1561 74 9 9 0)

Its first four passes took 28, 38, 30 and 14 minutes (1 h 51 min, where R11's whole route took 1 h 49 min) and equal R11's; the route was in its fifth pass at hand-in, too late in the session for the finish and the views.
The finish, the GDS and the views (``make views-enc_port``) follow it, and only then can the top's next layout (T11) start its floorplan.
If the build folder is kept, ``make back_end-enc_port NUM_THREADS=7 BACK_END_NUM_THREADS=14`` goes on from ``5_3_hold.odb``, whose stamp matches by content, as R11 did.
No sign-off run was made on R12; R10's SIGNOFF PASS stands for the partition while R12's figures equal R10's.

End of R12
==========

Before the next session the machine was replaced again, and the build folder with it: R12's databases, among them ``5_3_hold.odb`` and the last repair stage's route in its fifth pass, were lost.
R12 therefore ends in the detailed route of its last repair stage; its finish, GDS and views never ran, and T11 never started.
The next build of the partition is R13 (``runs/enc_port_route9.rst``).
