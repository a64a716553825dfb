=====================================================================
R3 to R5: the partition with a repair round on the routed database
=====================================================================

R3 is the flow's own build of the partition (``make back_end-enc_port``, 8 to 12 threads) on the current floorplan, with the SDC in which ``out_ready`` keeps 150 ps outside.
The flow gained a stage, ``5_2_repair``, between detailed routing and finish: it reads the extracted routed database, mends clock-pin slew, slew, capacitance, setup and hold, legalises the new cells alone, and routes again.
The partition's views now read their extracted SPEF back before the timing model is written; before, the timer had no wires and the top saw optimistic arcs (``cfg_free`` 362 ps against 517 ps at SS).

Routing and repair
==================

Detailed routing took eight passes and ended with no violation (12,174, then 1,995, 1,706 and 23 in the fifth).
The flow's report after routing:

.. code-block:: text

   stage 5_route setup WNS -17.9 ps TNS -284.0 ps hold WNS -3.4 ps
   u_templates.g_staging[7].staging[57]$_DFF_P_ | u_header.g_final[12].bits[36]$_DFF_P_ -17.9

The repair round mended 25 slews, 39 setup endpoints and 308 hold endpoints (325 buffers) and changed 347 cells.
Routed incrementally, with only the 680 changed nets torn up, the router stopped at DRT-1231 on the same scan input three times, 25 minutes into each run:

.. code-block:: text

   [ERROR DRT-1231] Pin u_delay.g_stage\[5\].g_group\[2\].data\[4\]$_DFF_P_/SI does not have access point

A site of padding around the new cells did not help, so the round now tears up every signal wire and routes again from the updated guides (eight passes, 45 minutes on 10 threads, no violation left).

.. code-block:: text

   stage 5_2_repair setup WNS 14.3 ps TNS 0.0 ps hold WNS -9.2 ps

Sign-off
========

``signoff run signoff/enc_port.toml --record`` on the final database (commit df14e34):

.. code-block:: text

   OPEN  electrical   fail slew/func/SS: 16 pins over; worst _21014_/B2 0.4598 ns (at most 0.32)
   FAIL  slack        fail hold/func/FF: -0.00917 ns, u_aligner.g_data[3].stage2_bits[42]$_DFF_P_/QN to
                      u_aligner.g_data[3].residual_bits[47]$_DFF_P_/SI; 17 of 15659 endpoints miss
   SIGNOFF FAIL enc_port (not signed off): 24 passed; failed: slack, clocks, record; open: electrical

``clocks`` and ``record`` fail only on pending rows that no longer match a miss.
Setup is met at every corner (+14.3 ps at SS), the clock-pin slew is 53.4 ps at TT (R2: 65.6), the port registers lie within 33.8 ps of the mean and pass, and DRC, LVS, routing, gate-level simulation, equivalence, the RTL comparison, power (44.4 mW, an estimate on the SRAMs' typical views) and static drop (0.52%) pass.

The misses left are hold on scan inputs in the aligner at FF and TT (the full reroute after the repair moved hold by up to 17 ps) and 16 slews at SS.

R4 kept 20% of the slew limit and 20 ps of hold in hand in the repair round.
Nearly every scan input lies within 20 ps, and hold repair stopped at RSZ-0060 after 7,092 buffers, five minutes into the stage; the change was reverted.
R5 keeps 12 ps of hold in hand (1,898 endpoints, 2,019 buffers) with the same slew margin.
Its full reroute ended with no violation after eight passes (40 minutes on 14 threads), and ``signoff run signoff/enc_port.toml --record`` at commit 4600232 gives:

.. code-block:: text

   FAIL  slack        fail hold/func/FF: -0.006142 ns (at least 0), u_header.g_final[15].bits[42]$_DFF_P_/QN to
                      u_header.g_final[8].bits[22]$_DFF_P_/SI; 9 of 15659 endpoints miss, by 0.01613 ns in all
   SIGNOFF FAIL enc_port (not signed off): 25 passed; failed: slack, electrical

``electrical`` fails only on its pending row, since no pin is over a limit any more, and hold at TT passes.
The last misses are hold at 9 scan inputs at FF, by 6.1 ps at worst.

.. list-table::
   :header-rows: 1

   * - figure
     - R2
     - R3
     - R5
   * - setup WNS at SS
     - +11.8 ps
     - +14.3 ps
     - +13.1 ps
   * - hold WNS at FF
     - -5.6 ps (12 endpoints)
     - -9.2 ps (17 endpoints)
     - -6.1 ps (9 endpoints)
   * - pins over the slew limit at SS
     - 19
     - 16
     - 0
   * - clock-pin slew at TT
     - 65.6 ps
     - 53.4 ps
     - 56.2 ps
   * - cells placed
     - 33,047
     - 33,068
     - 34,815
   * - utilisation (cells and macros over core)
     - 
     - 51.3%
     - 51.7%
