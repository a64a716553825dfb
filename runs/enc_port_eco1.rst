==================================================
E1: the late kit ECO on the partition's R7 database
==================================================

``make eco-enc_port`` (commit ``a4c7012``, 6 threads) ran the late kit ECO (``flow/enc_port/eco.tcl``) on R7's
``6_final.odb``: the late kit is derived by ``scripts/derive_late_kit.py`` (195 banned cells, 156 of them fractional
drives and 39 SLVT cells of more than four inputs; capacitance +12% on M1 to M5 and +8% on M6 and M7); the frozen
wiring is extracted with the late rules in a session of its own, and one round of ``repair_routed`` follows.

.. code-block:: text

   late kit: 0 banned instances swapped
   stage 7_eco_initial setup WNS -9.7 ps TNS -158.1 ps hold WNS 7.7 ps
   [INFO RSZ-0034] Found 61 slew violations.
   [INFO RSZ-0038] Inserted 53 buffers in 55 nets.
   [INFO RSZ-0094] Found 82 endpoints with setup violations.
   [INFO RSZ-0046] Found 145 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 155 hold buffers.
   repair changed 223 cells, 455 nets, 36921 wires destroyed
   stage 7_eco setup WNS -4.9 ps TNS -6.7 ps hold WNS -13.8 ps
   cells 35616 area 5198.2 um2
   worst clock slew 60.2 ps at clock_split5043/A

R7 uses no banned cell (the flow's own list already kept fractional drives out), so the late kit reaches the partition
through its wire capacitance alone: 9.7 ps of setup at 82 endpoints before the round. The round met both setup
(+12.2 ps) and hold (+12.0 ps) on the late extraction, and detailed routing ended with 0 violations (1 h 17 min), but
the round's full reroute also tore up and rerouted the clock nets, as R5's did, and after the new extraction setup
reads -4.9 ps and hold -13.8 ps.

Not closed. The next round keeps the clock wires, as the partition's hold stage does (``5_3_hold``), so that the skew
that the repair saw stays.
