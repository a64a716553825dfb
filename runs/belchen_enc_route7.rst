========================================================
T5: the top's routed repair stage, finish and sign-off
========================================================

T5 continues T4 (``belchen_enc_route6.rst``) from its detailed route with the routed repair stage, the finish and a whole ``signoff run``, on R9b's partition views.
The repair stage ran on 11 threads with the flow of ``9a582b1``, the finish on 8 threads with the same flow, and the sign-off and own checks with the scripts of the commit that adds this record.

Changes since T4
================

- The routed repair stage measures every strip tap on the extracted tree before it repairs (``flow/belchen_enc/retap.tcl``). On T4's route ``clock_tap0_south`` read 617.9 to 657.4 ps at SS against a mean of 671.8 ps, the cause of the 53.9 ps port skew, so it got one BUFx4 stage in front of its feed; ``clock_tap7_south`` (631.1 ps, 0.7 ps inside the trigger) got one as well.
- Shift mode has a hold false path from the ring node's hold register to the writer's D pins, with its proof ``make shift-d-proof`` (review row C17). ``signoff run --only slack`` on T4's route with it: the class of 275 endpoints at -448.9 ps is gone, and shift's worst hold is -10.9 ps at SS on ``rst_n`` into port 0's reset synchroniser, the same class as func.

Repair round
============

.. code-block:: text

   stage 5_2_repair_initial setup WNS -42.9 ps TNS -359.8 ps hold WNS -18.7 ps
   strip taps: 2 delay stages added
   clock slew: 18 drivers over 55 ps, 18 changed
   [INFO RSZ-0034] Found 224 slew violations.
   [INFO RSZ-0038] Inserted 268 buffers in 194 nets.
       final |  0 |  29 |  23 | 0 | 10 | +0.0% |  -5.134 | 0.0 | -5.1 | 1 | u_cfg_writer.load_history\[0\]$_SDFF_PN0_/D
   [INFO RSZ-0046] Found 1653 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1415 hold buffers.
   repair changed 1786 cells and 3509 nets; 67997 wires destroyed, 2905 clock nets keep theirs

Detailed routing took 3 h 14 min (violations after each pass 36,445, 4,007, 2,880, 129, 32, 24, 24, 0; peak 25.1 GB) and left no antenna violation.
Wire length and its share by layer stayed as in T4 (1,169,756 um, 57% on M2 to M4).

Result
======

The round made timing worse, not better:

.. list-table::
   :header-rows: 1

   * - flow timing, SS setup and worst hold
     - T4 route
     - T5 repair stage
   * - setup WNS / TNS
     - -42.9 / -359.8 ps
     - -83.4 / -1,124.9 ps
   * - hold WNS
     - -18.7 ps (432 D, 3 SI endpoints)
     - -45.7 ps (194 D, 7 SI, 5 ENA)
   * - clock latency
     - 402.3 to 993.2 ps
     - 409.8 to 1,011.4 ps
   * - worst clock slew
     - 127.6 ps (``wire40601/A``)
     - 184.4 ps (``wire40604/A``)
   * - cells
     - 66,054
     - 67,762

Three causes were traced.

- Clock slew repair at 55 ps acts on every pin of the tree at SS. It upsized ``clock_root``, ``clock_half0``, ``clock_half0_repeater2`` and the taps 2, 3, 4, 6 and 7 from BUFx16f to BUFx24, and detailed placement moved three of them, so their nets were routed again. The west half of the tree came 25 to 35 ps later at SS and the east half 7 to 15 ps, which undid the strip taps' balance. Sign-off's rule is 60 ps at TT on register clock pins, which T4 met at 43.2 ps, so the trunk needed no change.
- ``clock_tap0_south`` came 88 ps later at SS (696.0 to 735.6 ps against a mean of 691.6 ps), about 25 ps from its delay stage and the rest from the trunk and from its feed net, which was routed again on M4 and M5. ``u_out_slice0`` then missed hold by 45.7 ps at FF from ``out_ready[0]``.
- Nets that the repair creates get their guides from the incremental global route, which is not resistance-aware. ``wire57819``, a buffer that the electrical repair put on ``out_ready[2]``'s path to ``u_counters2``, drives 209.9 um of M3 (``net57810``), and that stage takes 291.5 ps at SS. This is T1's class (review row C14) on a new net:

.. code-block:: text

     1   38.3   10.9   23.6 1335.4 v wire57819/Y (BUFx16f_ASAP7_75t_L)
    14   13.2   43.9  291.5 1626.8 v place33324/Y (BUFx10_ASAP7_75t_L)
                             -83.4   slack (VIOLATED)

Every signal net was routed again, so each one's coupling changed too, and the round's estimates for the nets it changed (placement parasitics) did not foresee either effect.

Next round
==========

These changes are made in the flow and not yet run; they send the routed repair stage back to T4's route.

- Clock slew repair in the round acts only on the drivers of register and gate clock pins, and never on trunk, tap, delay or partition pin buffers (``top_sink_clock_slew`` in ``flow/belchen_enc/repair_round.tcl``). On T4's route one sink driver is over 55 ps at SS, against 18 tree drivers for the old repair.
- ``global_route`` sets its resistance-aware mode on every call, the incremental ones included, so the round's ``-start_incremental`` and ``-end_incremental`` had turned it off. Both now carry the route stage's ``-resistance_aware -critical_nets_percentage 10``.
- Shift's ring outputs: sign-off times them against the mean of every register under the one scan clock, 56.7 ps after ``ring_clk``'s own mean at FF in T5, and flat timing against a mean that takes in the partitions' registers (T4: -0.45 ps at sign-off, -6.2 ps flat on ``ring_out_data[43]``). The round repairs their hold against ``ring_clk``'s mean less 65 ps (``ring_out_data[43]`` then reads -23.8 ps on T4's route, to be repaired).
- The strip tap balance stays in the round; with the trunk kept it is taken on the tree that the round leaves, apart from the rerouted feed nets.
- Not made: timing the changed nets on global route parasitics and repairing again before the detailed route.

A trial of the new round on T4's route, stopped before its detailed route (a scratch session outside the flow, nothing written to the build), repaired setup to +10.0 ps and hold to +8.0 ps in its own timing (T5's round: -5.1 ps and +8.0 ps), with one sink clock driver resized and 1,707 cells changed (T5: 1,786).
Its timing on global route parasitics for every net was not comparable, since those estimates put the clock latency at 196.8 to 679.4 ps against 402.3 to 993.2 ps extracted.

Sign-off
========

``signoff run signoff/belchen_enc.toml`` on T5's final database (1 h 32 min):

.. code-block:: text

   OPEN  electrical   7 of 13 items passed
         fail slew/func/SS: 34 pins over; worst wire40860/A 0.7313 ns (at most 0.32)
   OPEN  slack        22 of 30 items passed
         fail setup/func/SS: -0.081015 ns, out_ready[2] to u_counters2.out_bytes[2]$_SDFF_PN0_/D; 16 of 34280 endpoints miss
         fail hold/func/FF: -0.044914 ns, out_ready[0] to u_out_slice0.head_valid$_SDFFE_PN0P_/D; 151 of 34012 endpoints miss
         fail hold/shift/FF: -0.047466 ns, out_ready[0] to u_out_slice0.head_valid$_SDFFE_PN0P_/D; 343 of 34014 endpoints miss
         fail output_hold/shift/FF: -0.01614 ns, u_ring_node.response_n[43]$_DFF_P_/QN to ring_out_data[43]; 15 of 2418 endpoints miss
   OPEN  clocks       10 of 13 items passed
         fail port_skew/func/SS/clk: 0.050845 ns (at most 0.04705), u_counters2.out_bytes[6]$_SDFF_PN0_/CLK at 0.7424, mean 0.6916
         fail port_skew/func/FF/clk: 0.05926 ns (at most 0.04705), u_out_slice0.g_group[4].head_bits_n[28]$_DFF_P_/CLK at 0.5065, mean 0.4472
   FAIL  record       12 of 20 items passed
   SIGNOFF FAIL belchen_enc (not signed off): 26 passed; failed: record; open: slack, clocks, electrical

Every other check passes: design, structure, equivalence and RTL comparison (14,767 registers, 4,592 macro inputs), bench, coverage, mutants, gate-level simulation of the synthesised and the final netlist (24 runs), crossings, placement, grid, IR drop (1.515% on VDD and 1.529% on VSS, both at ``u_port4``), power (398.7 mW at SS), DRC, LVS, routing (0 opens, shorts or rule violations), parasitics, corners, macros, exceptions, constrained, sdc, levels and goals.
Clock slew is 43.6 ps at TT, and ``ring_clk``'s port skew 33.8 ps at SS.
``record`` fails because ``runs/signoff.csv`` holds T1's figures (setup -172.5 ps, die 288,557 um2); it is renewed with ``--record`` on the run that signs the top off, and the pending row says so.

Own checks
==========

.. code-block:: text

   SCAN PASS belchen_enc: 9 chains, 72367 flops, lengths 8961 8961 8961 8961 8961 8961 8961 8962 678, every pattern bit returned
   SHIFT-D PASS 72 scan cell functions in 9 Liberty files ignore D with SE high; 288 writer flip-flops in build/belchen_enc/6_final.v take SE from scan_en through buffers and inverter pairs alone
   TARGETS PASS ... belchen_enc: SLVT 0.4% of 67762 cells, outline 1244.3 x 246.2 um, 5.05:1, 8 partitions in a row, channels up to 7.83 um
   FLAT FAIL setup -84.4 ps in func SS, hold -4.0 ps in func SS, hold -41.3 ps in func FF, hold -44.7 ps in shift FF; slice-to-partition skew -124.4 to 60.5 ps

``make xcheck`` and ``make depths`` passed beside T5's repair stage; both read the RTL and synthesised netlists, which T5 does not change.
On T4's route, flat timing read setup -45.9 ps (``u_port1`` ``cfg_free_q`` into ``u_cfg_writer.load_history``), hold -13.3 ps at SS and -6.2 ps in shift at FF on ``ring_out_data[43]``, a run made with the netlist written from ``5_route.odb`` outside the flow.
``make views-belchen_enc`` wrote the top's abstract and Liberty at SS, TT and FF from T5's final database in 4 minutes, and ``make handoff-frozen`` gathered both levels. The views were not read further: their figures rest on a top that is not signed off.

Not run
=======

- The top's late kit ECO, since the top is not signed off.
- The flat timing and the targets were run on T5's final database only; ``make signoff`` as one command was not run.
