====================================================================
R9: the partition with test_mode repaired, and its last repair stage
====================================================================

R8's sign-off failed on ``electrical`` alone: six pins on the net of the inverter after ``test_mode``'s port buffer, at 373.6 ps of slew against 320 ps at SS, since ``repair_design`` skips a net under case analysis.
The flow now frees ``test_mode`` for each electrical repair (placement, the routed repair round, the ECO round).

R9
==

``make back_end-enc_port`` from the floorplan on 7 threads with the flow of ``e0797e9``, in a worktree of its own (build folder apart from the top's run T3, which used R8's views meanwhile).

.. code-block:: text

   stage 4_cts setup WNS 30.6 ps TNS 0.0 ps hold WNS -10.7 ps     cells 30,125
   stage 5_1_grt setup WNS 9.4 ps TNS 0.0 ps hold WNS -20.3 ps    cells 30,359, overflow 0
   stage 5_route setup WNS 12.3 ps TNS 0.0 ps hold WNS -18.9 ps   0 router violations
   stage 5_2_repair setup WNS 10.4 ps TNS 0.0 ps hold WNS 6.7 ps  895 hold and 23 slew buffers, 924 cells changed
   stage 5_3_hold_allowance ... hold WNS -11.9 ps
   [INFO RSZ-0032] Inserted 314 hold buffers.
   hold ECO: 503 cells changed, 1006 nets touched, 30888 signal nets lose their wires
   stage 5_3_hold setup WNS 11.9 ps TNS 0.0 ps hold WNS -2.5 ps   cells 31,780, area 4,912.8 um2

Its placement-stage repair differs from R8's by the ``test_mode`` net alone, and every later stage took another path from there: R8 ended at +27.6 ps of setup and +9.4 ps of hold in the flow, R9 at +11.9 ps and -2.5 ps.

Sign-off of R9
--------------

``signoff run signoff/enc_port.toml`` (whole run, 27 checks passed, 23 min):

::

    FAIL  electrical   13 of 14 items passed
            fail pending/*: nothing fails under the pending row enc_port:electrical: remove the row
    FAIL  slack        34 of 36 items passed
            fail hold/func/FF: -0.003181 ns (at least 0), cfg_wr_data[195] to u_templates.u_sram3.u_macro/wd_in[67]; 1 of 15659 endpoints miss
            fail hold/shift/FF: -0.003181 ns, the same path
    figures: setup_slack_ns=0.011871 hold_slack_ns=-0.003181 power_mw=44.124 cell_area_um2=4912.8 die_area_um2=29529
    SIGNOFF FAIL enc_port (not signed off): 27 passed; failed: slack, electrical

The ``test_mode`` net now meets its slew limit (the electrical items pass; the failure is the stale pending row).
The hold miss is one broadcast port into a template SRAM:

::

    cfg_wr_data[195] (in)              172.9   (reference register's early arrival at FF, 172.0)
    hold7670/Y (BUFx2)                 183.0
    wire1120/Y (BUFx10, 16.6 fF)       195.6
    place4309/Y (BUFx2, 6.8 fF)        249.8
    u_templates.u_sram3.u_macro/wd_in[67]  252.7   required 256.8 (library hold 50.0)   slack -4.1 (flow), -3.2 (sign-off)

The hold stage repaired it under its 12 ps port allowance and then routed every signal net again; the new wires took the margin back.

Fix
---

A last repair stage on the routed database (``5_4_fix``, ``flow/enc_port/fix.tcl``, commit ``d88c2f3``) times the hold stage's extraction with the SDC read after it, repairs what is left under the same port allowance with the round that keeps the clock wires (``flow/lib/eco_round.tcl``, as the ECO), and changes nothing where nothing misses. The finish starts from it.

R9b: R9 with the last repair stage
==================================

``make back_end-enc_port`` on R9's build folder with the flow of ``d88c2f3``, 7 threads; only the new stage, the finish and the views ran.

.. code-block:: text

   stage 5_4_fix_initial setup WNS 11.9 ps TNS 0.0 ps hold WNS -3.1 ps      (the SDC read after the SPEF: sign-off read -3.2 ps)
   stage 5_4_fix_allowance setup WNS 11.9 ps TNS 0.0 ps hold WNS -15.1 ps
   [INFO RSZ-0038] Inserted 3 buffers in 2 nets.
   [INFO RSZ-0032] Inserted 43 hold buffers.
   ECO round: 48 cells changed, 0 clock nets touched; 31898 nets lose their wires, 1395 clock nets keep them
   detailed route: 14,284 violations after the first pass, 0 after the eighth (1 h 12 min)
   stage 5_4_fix setup WNS 11.7 ps TNS 0.0 ps hold WNS 3.4 ps    cells 31,828, area 4,916.3 um2

Sign-off of R9b
---------------

``signoff run signoff/enc_port.toml`` (whole run, 13 min, at ``15d5b60``, whose partition flow equals ``d88c2f3``'s):

::

    figures: cell_area_um2=4916.3 wire_length_um=3.4589e+05 power_mw=44.125 setup_slack_ns=0.011731 hold_slack_ns=0.003316
    clock_slew_ps=50.561 port_skew_ns=0.0397 ir_drop_pct=0.572
    SIGNOFF PASS enc_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``make scan-check-enc_port`` on R9b: SCAN PASS.
Utilisation from these figures: (4,916.3 + 8,730.1) / 28,780.5 um2 = 47.4%.
The late kit ECO has not run on R9b, and the top has not used its views yet.
