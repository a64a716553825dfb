======================================================
R2: the partition routed on the 5:1 floorplan
======================================================

R2 ran ``make back_end-enc_port NUM_THREADS=6`` from the placement of the current floorplan (P2: core 133.5 x 202 um, option macros between the template columns) in a separate build folder, with the flow of commit acce915.
The sign-off check then timed it with the SDC of commit bb8bc73, in which ``out_ready`` keeps 150 ps outside instead of 250.

.. code-block:: text

   stage 4_cts setup WNS 16.2 ps TNS 0.0 ps hold WNS 6.5 ps
   stage 5_1_grt setup WNS -0.2 ps TNS -0.3 ps hold WNS -1.5 ps
   stage 5_route setup WNS 11.8 ps TNS 0.0 ps hold WNS -10.1 ps
   clock latency 283.9 to 366.6 ps, spread 82.7 ps

Detailed routing took seven passes (12,752, 2,428, 2,113, then 5 and none) in about 70 minutes on six threads, the same as R1 despite the hotter option staging channel.
``signoff run --only placement,macros,grid,routing,parasitics,slack,clocks,electrical``:

.. code-block:: text

   PASS  placement, grid, parasitics, macros, routing
   slack   setup +11.79 ps; hold/func/FF: -0.005614 ns, cfg_wr_data[210] to u_templates.u_sram3.u_macro/wd_in[82]; 12 of 15659 endpoints miss
   clocks  slew/func/TT: 65.563 ps (at most 60), u_aligner.g_data[0].residual_bits[0]$_DFF_P_/CLK; 3 of 7200 pins over
   electrical  slew/func/SS: 19 pins over; worst _30003_/A2 0.5827 ns (at most 0.32); capacitance: _25283_/Y 23.17 fF (at most 23.04)

Setup now meets: the stall-enable path that missed by 13.3 ps in R1 has 150 ps outside, since the output slice's ready register stands at the pin.
The misses left are the same kinds as in R1: hold at the SRAM write-data pins (the configuration broadcast arrives straight from the ports and the SRAMs' clocks come late), a few slews that grew with the routed wires, and three aligner registers whose clock pin slew is 5.6 ps over at TT.
All of them call for a repair round on the extracted routed database (repair_design and hold repair, legalisation, incremental routing), which the flow does not have yet, and for a single buffer instead of two at each SRAM's clock pin.
DRC, LVS, gate-level simulation, equivalence, power and drop were not run on R2; they passed on R1.
