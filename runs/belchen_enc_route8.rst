=========================================================
T6: the top's routed repair round in its next form
=========================================================

T6 sends the routed repair stage back to T4's detailed route (``belchen_enc_route6.rst``) with the round's next form of the T5 record (``belchen_enc_route7.rst``), then runs the finish and a whole ``signoff run``, on R9b's partition views.
The repair stage and the finish ran on 11 threads with the flow of ``a7443b0`` (the round's scripts are those of ``828881d``), and the sign-off and own checks with the scripts of the commit that adds this record.

Changes since T5
================

- Clock slew is repaired only at the drivers of register and gate clock pins (``top_sink_clock_slew``); trunk, tap, delay and partition pin buffers keep their size.
- Both incremental global routes of the round are resistance-aware (``-resistance_aware -critical_nets_percentage 10``).
- The ring outputs' shift hold is repaired against ``ring_clk``'s mean less 65 ps.

Repair round
============

.. code-block:: text

   stage 5_2_repair_initial setup WNS -42.9 ps TNS -359.8 ps hold WNS -18.7 ps
   strip taps: 2 delay stages added
   sink clock slew: 1 drivers over 55 ps, 1 resized, 0 trunk pins left
   [INFO RSZ-0034] Found 224 slew violations.
   [INFO RSZ-0038] Inserted 268 buffers in 194 nets.
       final | 0 | 18 | 23 | 0 | 10 | +0.0% | 10.031 | 0.0 | 0.0 | 0 | u_counters4.g_counter\[0\].high\[31\]$_SDFF_PN0_/D
   [INFO RSZ-0046] Found 1567 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 289 hold buffers.
   repair changed 1707 cells and 3367 nets; 67972 wires destroyed, 2930 clock nets keep theirs

The strip tap balance gave ``clock_tap0_south`` and ``clock_tap7_south`` one BUFx4 stage each, as in T5.
The hold repair needed 289 buffers, against 1,415 in T5's round, since the trunk kept its size.
Detailed routing took 3 h 35 min on 11 threads (violations after each pass 43,242, 4,455, 2,800, 202, 38, 25, 25, 0; peak 26.5 GB) and left no antenna violation.

Result
======

.. list-table::
   :header-rows: 1

   * - flow timing, SS setup and worst hold
     - T4 route
     - T5 repair stage
     - T6 repair stage
   * - setup WNS / TNS
     - -42.9 / -359.8 ps
     - -83.4 / -1,124.9 ps
     - -38.0 / -158.1 ps
   * - hold WNS
     - -18.7 ps (432 D, 3 SI endpoints)
     - -45.7 ps (194 D, 7 SI, 5 ENA)
     - -11.3 ps (2 D endpoints)
   * - clock latency
     - 402.3 to 993.2 ps
     - 409.8 to 1,011.4 ps
     - 404.9 to 984.5 ps
   * - worst clock slew
     - 127.6 ps (``wire40601/A``)
     - 184.4 ps (``wire40604/A``)
     - 128.3 ps (``wire40601/A``)
   * - pins over the slew limit (flow, SS)
     - 
     - 
     - 1 (``place33854/A``, 348.2 ps against 320 ps)
   * - cells
     - 66,054
     - 67,762
     - 67,710

On the extracted tree after the round every strip tap's registers lie within 40 ps of the mean of all ``clk`` registers (675.0 ps at SS, 430.9 ps at FF) at their early end, apart from ``clock_tap1_south`` (632.1 ps at SS, 42.9 ps early); the latest port-path tap ends at 715.8 ps (``clock_tap1_north``).
``clock_tap0_south``, T5's hold class, reads 648.8 to 688.1 ps at SS and 433.6 to 459.8 ps at FF.

What is left, and why
---------------------

- Setup, -38.0 ps at SS: ``u_port1``'s ``cfg_free`` into the writer's ``all_free`` AND (``load_history[0]``, ``waiting[0]``, ``done_toggle`` and two broadcast clock gates). The partition's view gives ``cfg_free`` 592.7 ps from its clock pin into the 23.4 fF of the wire to the first top buffer, against 522.2 ps into its smallest load, and three buffers (BUFx6f, BUFx5, BUFx3) take the signal to the writer. The round's own timing read this class at +10.0 ps: the nets it changed are timed on placement parasitics, and every signal net was routed again, so the estimate does not bound what the extraction reads. ``waiting[0]``'s path also holds three hold buffers (about 80 ps) that the round's hold repair placed on its shared end.
- Hold, -11.3 ps at FF: ``out_ready[0]`` into ``u_out_slice0.head_valid``, the register clocked at 468.9 ps against the input budget's reference at 400.9 ps; ``clock_tap0_south``'s delay stage made that tap 31 ps later at SS and 17 ps later at FF, and its feed net was routed again after the round's hold repair had timed it on placement parasitics.
- Slew: ``wire57848``, a BUFx16f that the electrical repair inserted, drives 208.2 um of M7 to ``place33854`` (348.2 ps at its input). The resistance-aware guides took the net to M7, as meant; the length between repair buffers is what is left.

A last repair stage, tried to its global route
----------------------------------------------

A scratch session outside the flow (nothing written to the build) ran the same round on T6's ``5_2_repair.odb`` with its extracted SPEF, the changed nets on placement parasitics, and the detailed route left out:

.. code-block:: text

   stage fix_initial setup WNS -38.0 ps TNS -158.1 ps hold WNS -11.3 ps
   sink clock slew: 0 drivers over 55 ps, 0 resized, 0 trunk pins left
   [INFO RSZ-0034] Found 33 slew violations.
   [INFO RSZ-0038] Inserted 30 buffers in 29 nets.
       final | 0 | 5 | 1 | 0 | 5 | +0.0% | 10.047 | 0.0 | 0.0 | 0 | u_counters2.g_counter\[1\].high\[31\]$_SDFF_PN0_/D
   [INFO RSZ-0046] Found 36 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 35 hold buffers.
   repair changed 76 cells and 165 nets; 69622 wires destroyed, 2936 clock nets keep theirs

So the classes left need 76 cells, against the round's 1,707.
A second trial with a setup margin of 30 ps and a hold margin of 20 ps found 13,180 endpoints within 20 ps of hold, stopped at +22.5 ps and +10.5 ps, and left 12,626 cells changed, so the flow's margins (10 ps and 8 ps) stay.
Neither trial was routed. With the round's full reroute each try costs about 3.5 h, and every signal net routed again moves the extracted figures by tens of picoseconds, as T6 shows; a route of the changed nets alone is what would make this stage converge.

Sign-off
========

``signoff run signoff/belchen_enc.toml --record`` on T6's final database (1 h 37 min):

.. code-block:: text

   OPEN  electrical   7 of 13 items passed
         fail slew/func/SS: 1 pins over; worst place33854/A 0.3482 ns (at most 0.32)
   OPEN  slack        27 of 30 items passed
         fail setup/func/SS: -0.037991 ns, u_port1/cfg_free to u_cfg_writer.load_history[0]$_SDFF_PN0_/D; 8 of 34280 endpoints miss
         fail hold/func/FF: -0.00991 ns, out_ready[0] to u_out_slice0.head_valid$_SDFFE_PN0P_/D; 2 of 34012 endpoints miss
         fail hold/shift/FF: -0.012475 ns, out_ready[0] to u_out_slice0.head_valid$_SDFFE_PN0P_/D; 2 of 34014 endpoints miss
   FAIL  clocks       13 of 14 items passed
         fail pending/*: nothing fails under the pending row belchen_enc:clocks: remove the row
   FAIL  record       0 of 1 items passed
         fail pending/*: nothing fails under the pending row belchen_enc:record: remove the row
         note: 18 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL belchen_enc (not signed off): 26 passed; failed: clocks, record; open: slack, electrical; not applicable: frozen, antenna, rebuilt, faults

Passed: lock, size, design, structure, bench, coverage, mutants, equiv, rtl, gatesim, grid, crossings, placement, parasitics, corners, lvs, macros, drc, exceptions, constrained, sdc, power (398.7 mW at SS), ir (1.515% on VDD and 1.529% on VSS, both at ``u_port4``), routing (0 opens, shorts or rule violations), levels and goals.
Every clock item passes: the port skew of ``clk`` is 42.2 ps at SS, 29.4 ps at TT and 28.9 ps at FF against 47.05 ps (T5: 50.8, 53.7 and 59.3 ps), ``ring_clk``'s 50.0 ps at SS against 250 ps, and clock slew 43.9 ps at TT against 60 ps, so the pending row ``belchen_enc:clocks`` is removed.
The run wrote T6's figures to ``runs/signoff.csv`` (``--record``), so ``belchen_enc:record`` is removed too.
The ring outputs' shift hold passes (T5: -16.1 ps on 15 outputs).

Own checks
==========

.. code-block:: text

   SHIFT-D PASS 72 scan cell functions in 9 Liberty files ignore D with SE high; 288 writer flip-flops in build/belchen_enc/6_final.v take SE from scan_en through buffers and inverter pairs alone
   SCAN PASS belchen_enc: 9 chains, 72367 flops, lengths 8961 8961 8961 8961 8961 8961 8961 8962 678, every pattern bit returned
   TARGETS PASS ... belchen_enc: SLVT 0.4% of 67710 cells, outline 1244.3 x 246.2 um, 5.05:1, 8 partitions in a row, channels up to 7.83 um
   FLAT FAIL setup -43.7 ps in func SS, hold -5.0 ps in func FF, hold -7.5 ps in shift FF; slice-to-partition skew -115.8 to 60.5 ps

Flat timing finds the sign-off's two classes (``u_port1``'s ``cfg_free_q`` into ``load_history[0]``, ``out_ready[0]`` into ``head_valid``).
``make views-belchen_enc`` and ``make handoff-frozen`` ran again on T6's final database.

Top ECO trial
=============

``flow/belchen_enc/eco.tcl`` now swaps the banned cells inside the round just ahead of ``top_sink_clock_slew``; its hook had renamed ``repair_clock_slew``, which the round no longer calls, so no cell would have been swapped.
It also makes its guides resistance-aware, repairs the ring outputs' hold against ``ring_clk``'s mean less 65 ps and balances the strip taps on the late extraction, as the routed repair stage does.
A trial on a copy of T5's final database (``ECO_STEP=extract`` and then the ECO step with its detailed route left out, 4 threads, outside the build) read the late kit at setup -119.6 ps and hold -52.1 ps before the round (T5's own classes under 12% more capacitance), found no banned instance (``late kit: 0 banned instances swapped``), gave four strip taps a delay stage, and left setup at -49.5 ps on ``u_cfg_writer.load_history[0]`` after its setup repair.
Its closing incremental global route was still in maze routing after three hours on one core (``GRT-0273`` for 17 clock nets), and it was stopped, so the cause is not known; T6's own round took minutes for the same call.
The ECO round has not run on a signed-off database.

Next
====

The figures left are tens of picoseconds on a few classes, read on the extracted database. They call for a last repair stage on T6's routed repair stage, as the partition has (``5_4_fix``), not for another round from T4's route:

- Repair on the extracted parasitics of T6, so that only the few cells it changes are timed on estimates; a trial of that stage, stopped before its detailed route, is recorded below.
- A buffer at each partition's ``cfg_free`` pin, so that the view's output sees its smallest load (about 70 ps at SS on ``u_port1``).
- A maximum wire length between the electrical repair's buffers, for the class of ``wire57848``.
- Routing the changed nets alone would make such a stage cheap; the routed repair round still routes every signal net again (3 h 35 min here).
