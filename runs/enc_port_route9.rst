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

Detailed routes
===============

.. code-block:: text

   route        violations after each pass                          elapsed   R12
   5_route      13,382  2,340  1,743  106  5  0                     1 h 22     1 h 11

Synthesis to global route took 18 minutes (22:39 to 22:57).
Every figure so far equals R12's, R11's and R10's, the violation counts of the detailed route among them.
