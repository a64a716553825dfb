=====================================================================
R7: the partition signed off, with port hold allowance in the ECO
=====================================================================

R6 passed every sign-off check but slack: hold at FF missed by 1.9 ps on 7 paths from ``cfg_wr_data`` ports into the
template SRAM ``u_templates.u_sram3`` (``wd_in``), in func and shift. The flow's own timing of the same paths read
+8.3 ps or better, so sign-off read these port paths about 10.2 ps worse than the flow's session, and flat timing at the
top reads hold inside a block up to 6 ps worse again.

Change
======

``flow/enc_port/hold_eco.tcl`` (commit ``a4c7012``): inside the hold ECO session alone, every data input's earliest
arrival is set 12 ps sooner (``set_input_delay -min -12`` from the same mean-arrival reference as the SDC), so that the
hold buffers at the ports cover both steps. The budget goes back to the SDC's ``-min 0`` before the database is written,
and no other stage or sign-off sees the change. The stage starts again from R6's ``5_2_repair.odb`` (7 threads):

.. code-block:: text

   stage 5_3_hold_initial setup WNS 13.1 ps TNS 0.0 ps hold WNS -6.1 ps
   stage 5_3_hold_allowance setup WNS 13.1 ps TNS 0.0 ps hold WNS -13.7 ps
   [INFO RSZ-0046] Found 490 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 466 hold buffers.
   hold ECO: 593 cells changed, 1183 nets touched, 34330 signal nets lose their wires

Detailed routing took seven passes (1 h 29 min): 13,880, 2,418, 1,988, 75, 7, 7 and 0 violations; no antenna
violation. Finish and the three views (one session a corner) followed by ``make back_end-enc_port``; the abstract LEF
came out byte for byte as R6's (the top's floorplan stamp did not change).

.. code-block:: text

   stage 6_final setup WNS 15.0 ps TNS 0.0 ps hold WNS 8.4 ps
   cells 35408 area 5182.0 um2
   clock latency 282.1 to 371.3 ps, spread 89.2 ps
   worst clock slew 58.8 ps at u_aligner.frame\[2\]$_DFF_P_/CLK

Against R6: 586 more cells and 42.7 um2 more area (0.8%), setup 1.4 ps less.

Sign-off
========

The first run (``signoff run signoff/enc_port.toml --record``) failed only the two pending rows for hold at FF:
``nothing fails under the pending row enc_port:slack:hold/func/FF: remove the row``. With both rows removed from
``signoff/pending``, a second whole run:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 89 s
   PASS  clocks       10 of 10 items passed, 295 s
   PASS  drc          3 of 3 items passed, 576 s
   PASS  lvs          7 of 7 items passed, 176 s
   PASS  ir           2 of 2 items passed, 703 s
   figures: ... cell_area_um2=5182 wire_length_um=3.6643e+05 power_mw=44.755 period_ns=0.941
            setup_slack_ns=0.014953 hold_slack_ns=0.005131 timed_endpoints=31912 ...
   SIGNOFF PASS enc_port: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

- Hold: +5.1 ps at FF, the worst path now ``cfg_wr_data[142]`` into ``u_templates.u_sram3`` (``wd_in``); setup +15.0 ps
  at SS. Both rest on the SRAMs' typical-only views and are estimates.
- Clocks: slew 55.2 ps at TT (limit 60) at ``u_aligner.frame[2]``; port skew 34.3 ps at SS (limit 47.05).
- IR drop 0.51% on VDD and 0.44% on VSS (limit 1%), power 44.76 mW on the workload at SS; estimates, since the SRAMs'
  power is only what their views state.
- ``make scan-check-enc_port`` on the final database: ``SCAN PASS enc_port: 8 chains, 7200 flops, lengths 900 ...,
  every pattern bit returned``.

The flow's hold after finish reads +8.4 ps, sign-off +5.1 ps: the 12 ps allowance left sign-off's port hold with
5.1 ps in hand, which is less than the 4 to 6 ps that flat timing at the top may take. Flat timing is the check for it.
