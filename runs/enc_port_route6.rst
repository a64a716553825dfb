===============================================
R10: the partition built again on a new machine
===============================================

The machine that held the build folder was replaced, and with it every database of both levels.
R10 builds the partition again from the committed files alone, on the new machine, with the flow of ``a495363`` (the partition's flow and scripts equal those of R9 and R9b, commit ``d88c2f3``, but for the views' slew limit):
``make back_end-enc_port`` from synthesis, on 7 threads up to placement and 14 threads from the clock tree on (R9 ran 7 threads throughout).

Stages
======

.. code-block:: text

   SYNTH enc_port cells 24329 without buffers and ties 22879 flip-flops 7200 clock gates 180 macros 6
   stage 4_cts_tree setup WNS 4.1 ps TNS 0.0 ps hold WNS -89.2 ps
   stage 4_cts setup WNS 30.6 ps TNS 0.0 ps hold WNS -10.7 ps
   stage 5_1_grt setup WNS 9.4 ps TNS 0.0 ps hold WNS -20.3 ps
   stage 5_route setup WNS 12.3 ps TNS 0.0 ps hold WNS -18.9 ps
   stage 5_2_repair setup WNS 10.4 ps TNS 0.0 ps hold WNS 6.7 ps     895 hold and 23 slew buffers
   stage 5_3_hold setup WNS 11.9 ps TNS 0.0 ps hold WNS -2.5 ps      314 hold buffers, 503 cells changed
   stage 5_4_fix setup WNS 11.7 ps TNS 0.0 ps hold WNS 3.4 ps       43 hold and 3 slew buffers, 48 cells changed
   stage 6_final setup WNS 11.7 ps TNS 0.0 ps hold WNS 2.1 ps
   cells 31828 area 4916.3 um2

Every stage's figures equal those of R9 and R9b (``enc_port_route5.rst``), so the flow repeats exactly on another machine, and the thread count of the clock tree and routing stages does not change their result.
The whole build took 3 h 32 min, of which the four detailed routes took 36, 36, 56 and 55 minutes on 14 threads (R9: about 1 h 00 to 1 h 13 each on 7 threads):

.. code-block:: text

   route        violations after each pass                          elapsed   peak
   5_route      13,382  2,340  1,743  106  5  0                     36 min    20.3 GB
   5_2_repair   13,388  2,309  1,722  104  20  5  4  4  0           36 min    20.8 GB
   5_3_hold     14,728  2,518  2,106  193  8  0                     56 min    20.7 GB
   5_4_fix      14,284  2,042  1,561  74  9  9  0                   55 min    21.4 GB

The views (``make views-enc_port``, one session a corner) carry the kit's slew limit on every input pin, as T8's did.

Sign-off and scan check
=======================

``signoff run signoff/enc_port.toml -j 3 --out build/signoff/enc_port.r10`` (whole run, 47 min beside the top's stages and the ECO):

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       10 of 10 items passed
   PASS  ir           2 of 2 items passed
   PASS  record       18 of 18 items passed
   figures: synth_cells=24323 die_area_um2=29529 core_area_um2=28781 cell_area_um2=4916.3 wire_length_um=3.4589e+05
            power_mw=44.125 setup_slack_ns=0.011731 hold_slack_ns=0.003316
   SIGNOFF PASS enc_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Slack by corner in func (the sign-off's items; shift gives the same hold):

.. list-table::
   :header-rows: 1

   * - corner
     - setup
     - hold
   * - SS
     - +11.7 ps (``frame_len[4]`` to ``u_key.g_key[4].key_bits[34]``)
     - +25.9 ps
   * - TT
     - +218.5 ps
     - +11.9 ps
   * - FF
     - +310.3 ps
     - +3.3 ps (``cfg_wr_data[197]`` to ``u_templates.u_sram3`` ``wd_in[69]``)

Clock slew 50.6 ps at TT, port skew 39.7 ps at SS, 28.8 ps at TT and 22.7 ps at FF; static drop 0.57% on VDD and 0.47% on VSS; power 44.13 mW at SS (the one corner that the power check measures).
The record check finds every main figure within 2% of R9b's row in ``runs/signoff.csv``; they are equal.

``make scan-check-enc_port``: SCAN PASS, 8 chains of 900 flip-flops, every pattern bit returned.

The late kit ECO on R10
=======================

``make eco-enc_port views-eco-enc_port BACK_END_NUM_THREADS=6`` started on R10's final database beside the top's stages:

.. code-block:: text

   late kit: 0 banned instances in the frozen database
   stage 7_eco_initial   setup WNS -14.1 ps TNS -37.9 ps hold WNS 6.0 ps
   stage 7_eco_allowance setup WNS -14.1 ps TNS -37.9 ps hold WNS -4.8 ps
   [INFO RSZ-0038] Inserted 30 buffers in 23 nets.
   [INFO RSZ-0032] Inserted 4 hold buffers.
   ECO round: 38 cells changed, 0 clock nets touched; 31946 nets lose their wires, 1395 clock nets keep them
   detailed route: 14,158 violations after the first pass (27 min on 6 threads)

Up to its detailed route the round equals E5's (``enc_port_eco4.rst``) figure for figure.
Its detailed route had not ended when that session's work was handed in.

E6: the same ECO run again to its end
-------------------------------------

In the next session ``make eco-enc_port views-eco-enc_port BACK_END_NUM_THREADS=4`` ran again from R10's final database (nice 19, beside the top's detailed route), flow of ``67d8d49``:

.. code-block:: text

   violations after each pass: 14158 2021 1488 85 1 1 0
   late kit: 0 banned instances after the ECO
   stage 7_eco setup WNS 14.3 ps TNS 0.0 ps hold WNS 8.4 ps
   cells 31862 area 4920.2 um2

Every figure equals E5's, and the three ECO views were written with the 320 ps input limit on 583 pins and buses.
``make banned-check-enc_port``: BANNED PASS, 0 of 519,741 cell instances banned.
Its whole sign-off run (``signoff run signoff/enc_port.eco.toml -j 3``, at nice 19) had passed the checks that had ended (clocks, constrained, sdc, ir among them) when it was stopped unfinished before hand-in, with DRC and gate-level simulation still running; it wrote no verdict, so E5's SIGNOFF PASS stays the ECO version's sign-off.
