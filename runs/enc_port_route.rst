===================================================
C1 to R1: clock tree and routing of the port partition
===================================================

The back end starts from the placed partition (``3_place.odb`` of the netlist at depth 11, 25,510 cells, 4,198 um2, setup +57.6 ps at SS with ideal clocks).
Every register sits behind one of 180 ``ICGx2`` gates on ``clk``, and the six SRAMs take ``clk`` directly.
Repair runs with SS and FF loaded in one session, a setup margin of 10 ps and a hold margin of 8 ps, and with ``scan_en`` freed from its case analysis, so that the shift paths (QN to SI) get hold repair too.
Timing below is from the flow's own estimate (placement or global-route parasitics) until ``6_final``, where the design is extracted and each corner reads the SPEF on its own.

Clock tree
==========

C1 built the stock tree with the SRAMs' clock pins taken off and hung straight on the nearest net that feeds clock gates.
The report showed two faults:

.. code-block:: text

   clock latency 315.5 to 448.7 ps, spread 133.1 ps
   worst clock slew 191.1 ps at g_slot_data\[3\].u_gate.u_icg/CLK
   [INFO RSZ-0046] Found 2942 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 5787 hold buffers.

The slew came from two sources.
The partition's ``clk`` pin drove a 112 um wire to the tree's root buffer at the core's centre, and the SRAMs hung on leaf nets up to 84 um away, each adding 25 fF to a net of 15 gates.
The 5,787 hold buffers followed from the spread: scan chains are stitched by location, and neighbours under different gates were up to 130 ps apart.

C2 put a buffer at the clock pin after the tree (the builder skips a net that already has a clock buffer, CTS-0105), and fed each SRAM through two buffers from the net whose gate lies nearest its clock pin.
The two buffers stand for the gate and the leaf level, so the SRAM is clocked with the registers.
An SRAM clocked one level early halves its own hold buffers, but the configuration write data reach it straight from the ports, and sign-off holds port registers within 47 ps of the mean arrival (5% of 941 ps).
One SRAM fed through a balancing buffer (``delaybuf``) came out 36.5 ps late, so C3 passes those nets over.
C3 also upsizes the driver of every clock net with a pin over 55 ps at SS, and splits leaf nets whose driver is already the largest.

.. code-block:: text

   stage 4_cts setup WNS 13.5 ps TNS 0.0 ps hold WNS 6.2 ps
   clock latency 324.2 to 380.0 ps, spread 55.8 ps
   port registers 661, mean arrival 348.5 ps, worst +31.5 ps at u_options.g_length[56].words[4]$_DFF_P_
   [INFO RSZ-0032] Inserted 1901 hold buffers.

Before repair the hold misses were 802 SI pins, 358 SRAM write-data pins and 344 D pins.
The remaining worst clock slew at SS is 66 to 78 ps, at the hash result registers, which placement spreads over 116 um of one column; at TT that is under the 60 ps that sign-off allows at register clock pins.

Global route
============

G1 routed C3.
Global route had no overflow (23.2% of the derated resources, M3 the fullest at 45%), and setup read -7.5 ps.
Its repair then spent over eight minutes in ``repair_design`` on ``scan_en``, one net of 7,381 pins that placement had left unbuffered under case analysis, so the run was stopped.
C4 buffers ``scan_en`` in the clock stage (655 buffers) with placement parasitics, which took seconds.

G2 routed C4.
The worst path before repair is the key extractor's length mask (``frame_len[5]`` to ``u_key.g_key[4].key_bits[32]``, 16 levels), captured 46 ps earlier than it is launched:

.. code-block:: text

   Total          2642104        616366           23.33%             0 /  0 /  0
   stage 5_1_grt_initial setup WNS -11.7 ps TNS -33.8 ps hold WNS -23.0 ps
   stage 5_1_grt setup WNS 11.3 ps TNS 0.0 ps hold WNS 3.0 ps
   [INFO RSZ-0032] Inserted 1025 hold buffers.

With no overflow and 11.7 ps to recover, detailed routing started from G2.

Detailed route and sign-off
===========================

R1 routed G2 in 65 minutes on six threads, down to no violation in the seventh pass (12,675, 2,032, 1,672, 69, 6, 6, 0).
``check_antennas`` found nothing, as the kit's technology LEF holds no antenna rules and the library no diode.
The first timing report of the stage extracted in the session with both corners loaded and read +187 ps setup and -48 ps hold; extraction alone annotates one corner only.
With the SPEF written and read for each corner (``6_final``), the figures fell in line with global route:

.. code-block:: text

   stage 6_final setup WNS 5.6 ps TNS 0.0 ps hold WNS -12.6 ps
   clock latency 313.0 to 371.5 ps, spread 58.5 ps
   worst clock slew 59.9 ps at u_options.g_length\[53\].u_gate.u_icg/CLK
   port registers 661, mean arrival 338.2 ps, worst +31.1 ps at u_aligner.stage1_valid$_SDFF_PN0_
   hold endpoints by pin: wd_in 28 we_in 1 D 1

The sign-off run on R1 passed placement, routing, grid, LVS, clocks, corners, constraints and the bench, and failed on these items:

.. code-block:: text

   ERROR rtl, structure, crossings, equiv, power, ir: yosys exited with 1: final.v:138415:
         Cannot add cell `\u_options.u_sram0.u_macro_clock_0' because a signal with the same name was already created
   FAIL  parasitics: 12 of 34661 loaded nets have no or partial parasitics: u_options.u_sram0.u_macro_clock_0, ...
   FAIL  slack setup/func/SS: -0.013276 ns, out_ready to g_output_data[3].u_gate.u_icg/ENA
   FAIL  slack hold/func/FF: -0.000521 ns, u_templates.g_staging[5].staging[54]$_DFF_P_/QN to u_header.g_final[5].bits[54]$_DFF_P_/D
   FAIL  electrical slew/func/SS: 10 pins over; worst _34480_/A1 0.4495 ns (at most 0.32)

The first two come from one fault of the clock stage: each SRAM's clock buffers drove a net of their own instance name, which Verilog cannot hold, so sign-off could neither read the netlist nor annotate those twelve nets.
The clock stage now names the nets apart, and the finish stage renames any net that shares an instance's name.
Rerun on the same routed database, that finish stage annotates the twelve nets, and the SRAMs' clocks arrive later: hold at the write-data pins of ``u_templates.u_sram1`` reads -12.6 ps at FF.
Sign-off did not see that miss, because it timed those clock nets without wire.
A second sign-off run on the renamed database (parasitics, slack, electrical, structure and crossings only) passed parasitics and crossings and read:

.. code-block:: text

   FAIL  slack setup/func/SS: -0.013276 ns, out_ready to g_output_data[3].u_gate.u_icg/ENA; 2 of 15659 endpoints miss
   FAIL  slack hold/func/FF: -0.004281 ns, cfg_wr_data[136] to u_templates.u_sram1.u_macro/wd_in[8]; 5 of 15659 endpoints miss
   FAIL  electrical slew/func/SS: 10 pins over; worst _34480_/A1 0.4495 ns (at most 0.32)
   FAIL  structure unread_input: in_empty[0] to in_empty[5] are not read

The unread inputs belong to the netlist, not to the layout.

The setup miss is the stall enable. ``out_ready`` arrives 250 ps after the mean and fans out to all 180 clock gates, whose clock pins sit about 125 ps ahead of the registers.
Two BUFx5 stages with fanouts of 30 and 16 take 137 ps of it.
The slew misses are a few gates whose loads grew with the routed wires.
All three call for a repair round on the extracted parasitics after detailed routing (repair_design, setup and hold repair, legalisation, incremental global and detailed route), which the flow does not have yet.
A single buffer in place of the two at each SRAM's clock pin would also move the SRAMs about 15 ps earlier, which lowers their hold need while keeping them within the port-register bar.

Runs
====

.. list-table::
   :header-rows: 1

   * - run
     - stage
     - setup WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - cell area (um2)
     - hold buffers
     - runtime
   * - C1
     - 4_cts
     - +35.7
     - 0
     - +8
     -
     -
     - 4,903
     - 5,787
     - 2 min
   * - C3
     - 4_cts
     - +13.5
     - 0
     - +6.2
     -
     -
     - 4,825
     - 1,901
     - 2 min
   * - G1
     - 5_1_grt (stopped)
     - -7.5
     - -21.3
     - -13.5
     - 0
     -
     - 4,828
     -
     - stopped at 8 min
   * - C4
     - 4_cts
     - +13.6
     - 0
     - +6.0
     -
     -
     - 4,967
     - 1,903
     - 2.6 min
   * - G2
     - 5_1_grt
     - +11.3
     - 0
     - +3.0
     - 0
     -
     - 5,042
     - 1,025
     - 9.6 min
   * - R1
     - 6_final, extracted, names fixed
     - +5.6 (sign-off -13.3)
     - 0 (sign-off -26)
     - -12.6 (sign-off -4.3)
     - 0
     - 0 router violations
     - 5,042
     -
     - 65 min route, 2 min finish

Cell area counts standard cells without taps and fill.
The sign-off figures in brackets are from the second run, on the renamed database.
The full run on the first database passed DRC (no marker beyond the stock rules, on 60 of 299 windows), LVS, routing, grid, placement, clocks (slew and port skew) and mutants.
Gate simulation, equivalence, the RTL comparison, power and IR drop could not read that netlist and have not been run on the renamed one.
The timing views were written from the renamed database, one session a corner; the FF view's clock to ``out_valid`` is 190 ps against 333 ps at SS.

Checks rerun on R1 after the naming fix
=======================================

``signoff run signoff/enc_port.toml --only gatesim,equiv,rtl,structure,power,ir`` on the renamed R1 database (commit e8c123a):

.. code-block:: text

   equiv, rtl   every point proved (compared with scan_en = 0; scan outputs not compared)
   gatesim      every run passes on the synthesised and the final netlist, from three random starts and from all ones
   power        power_mw=44.411 (macros 28.36, clock 6.02, leakage 1.25)
   ir           ir_drop_pct=0.496 (3.1 mV), fed over the 41 M6 pin shapes of each rail
   structure    in_end unread besides the listed in_empty; both are now listed with their reason

Power and drop rest on the SRAMs' typical-only views and the specification's macro power, so they are estimates.
