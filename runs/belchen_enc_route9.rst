=========================================================
T7: a last repair stage on the top's routed repair stage
=========================================================

T7 adds the top's last repair stage, ``5_3_fix`` (``flow/belchen_enc/fix.tcl``), on T6's routed repair stage (``belchen_enc_route8.rst``), and runs the finish from it.
The stage and the finish ran with ``make gds-belchen_enc TOP_NUM_THREADS=14`` and the flow of ``a1f5104``; the checks below ran with the scripts of the commit that adds this record.

The stage
=========

The routed repair stage's round times the nets it changes on placement parasitics and routes every signal net again, and in T6 its own timing read +10.0 ps setup and +8.0 ps hold where its extraction read -38.0 ps and -11.3 ps.
``5_3_fix`` runs the same round (``top_repair_routed``) once more, on ``5_2_repair.odb`` and its own extraction ``5_2_repair.spef``, with two differences:

- No strip tap step: the clock wires stay as extracted, since in T6 the ``clock_tap0_south`` delay stage that the round added moved the hold class 31 ps at SS and 17 ps at FF.
- Ahead of the repairs, a ``BUFx6f`` beside each partition's ``cfg_free`` pin, placed just outside the partition's keep-out on its north edge and legalised with the round's other new cells. The partition's timing view gives ``cfg_free``'s clock-to-output against its load, 522.2 ps at the least load and 592.7 ps into the 23.4 fF of wire to the first top buffer in T6 at SS, and that output starts the worst setup path.

The ring outputs' hold margin (``ring_clk``'s mean less 65 ps), the flow's setup and hold margins (10 ps and 8 ps) and the detailed route's settings are those of the routed repair stage.
``flow/top.mk`` puts the stage between ``5_2_repair`` and ``6_final``; its stamp holds the routed repair stage's database and SPEF, ``fix.tcl``, the round's scripts and the top's library.

Trials to the round's end
=========================

Two scratch runs of the stage with its detailed route left out (7 threads each, outside the build) compared the stage with and without a wire length bound on the electrical repair:

.. code-block:: text

   without bound:  repair changed 84 cells and 180 nets; 69622 wires destroyed, 2936 clock nets keep theirs
                   stage fix_estimate setup WNS 10.0 ps TNS 0.0 ps hold WNS 8.0 ps
   -max_wire_length 150: repair changed 2343 cells and 3168 nets

The bound buffers every net longer than 150 um on the extracted database, so the stage would change as much as the round; it was stopped and left out.
Without it the round's own electrical repair (33 slew violations at a 20% margin, 30 buffers in 29 nets) takes ``place33854/A`` off the violator list on its estimates.
With the ``cfg_free`` buffer the partition pin drives 1.7 fF, the view's clock-to-output at SS is 549.1 ps, and the path into ``load_history[0]`` reads +56.4 ps on the estimates (the buffer's wire then carries the 16.2 fF).

The stage's run
===============

.. code-block:: text

   stage 5_3_fix_initial setup WNS -38.0 ps TNS -158.1 ps hold WNS -11.3 ps
   partition outputs: 8 buffers on cfg_free
   sink clock slew: 0 drivers over 55 ps, 0 resized, 0 trunk pins left
   [INFO RSZ-0034] Found 33 slew violations.
   [INFO RSZ-0038] Inserted 30 buffers in 29 nets.
       final | 0 | 5 | 1 | 0 | 5 | +0.0% | 10.047 | 0.0 | 0.0 | 0 | u_counters2.g_counter\[1\].high\[31\]$_SDFF_PN0_/D
   [INFO RSZ-0046] Found 36 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 35 hold buffers.
   repair changed 84 cells and 180 nets; 69622 wires destroyed, 2936 clock nets keep theirs
   [INFO DRT-0267] cpu time = 37:16:01, elapsed time = 04:12:41, memory = 19532.70 (MB), peak = 31013.49 (MB)
   [INFO ANT-0002] Found 0 net violations.
   stage 5_3_fix setup WNS -3.7 ps TNS -3.7 ps hold WNS 1.8 ps
   cells 67785 area 10130.4 um2
   strip taps: 0 delay stages added

The repair's figures are those of its trial (84 cells and 180 nets changed).
Detailed routing took 4 h 13 min on 14 threads, nine passes (46,439, 4,005, 2,055, 86, 37, 36, 36, 36 and 0 violations; peak 31.0 GB), against 3 h 35 min on 11 threads for T6's round: more threads did not shorten the first two passes, and the fifth to eighth passes stayed at 36 or 37 violations before the last cleared them.
The stage's own extraction reads setup -3.7 ps and hold +1.8 ps, from -38.0 ps and -11.3 ps on T6.

Timing on the stage's database
==============================

``signoff run signoff/belchen_enc.toml -j 8 --only slack,electrical,clocks -D odb=build/belchen_enc/5_3_fix.odb --out build/signoff/belchen_enc.t7_timing`` (the finish adds only fill and net names, so the stage's database stands in for it):

.. code-block:: text

   OPEN  electrical   11 of 13 items passed, 149 s
           fail slew/func/SS: 2 pins over; worst place32836/A 0.3266 ns (at most 0.32), _39830_/Y 0.3264 ns (at most 0.32)
           fail slew/shift/SS: 2 pins over; worst place32836/A 0.3266 ns (at most 0.32), _39830_/Y 0.3264 ns (at most 0.32)
   OPEN  slack        29 of 30 items passed, 150 s
           fail setup/func/SS: -0.003693 ns (at least 0), u_counters3.in_frame$_SDFF_PN0_/QN to u_counters3.g_counter[0].carry$_SDFF_PN0_/D; 1 of 34280 endpoints miss, by 0.003693 ns in all
   PASS  clocks       13 of 13 items passed, 1845 s

Hold now passes in both modes at every corner, the two T6 classes (``cfg_free`` into ``load_history``, ``out_ready[0]`` into ``head_valid``) are gone, and one setup endpoint and two slew pins are left:

- Setup -3.7 ps at SS: ``u_counters3.in_frame`` into ``g_counter[0].carry``, a chain of nine OR gates and a ``NOR5xp2`` (254 ps of slew into a ``BUFx2``) inside the counter.
  T6's sign-off had this endpoint at -9.0 ps, the stage's repair took it to +10.0 ps or more on its estimates, and the reroute of every signal net took back at least 13.7 ps.
- Slew 326.6 ps at ``place32836/A`` and 326.4 ps at ``_39830_/Y``, against 320 ps, at SS in both modes. Neither was over the limit in T6 (one pin, ``place33854/A``, which passes now). The stage's electrical repair left no pin above 256 ps (20% under the limit) on its own parasitics, so the reroute raised each by at least 70 ps.

Both are what the routed repair round's full reroute moves: the paths that the stage did not change are timed on the wires of T6 and then routed again.

Worst hold: +4.4 ps at FF in func and +2.0 ps at FF in shift.
Clocks pass every item: the port skew of ``clk`` is 42.3 ps at SS, 28.5 ps at TT and 27.1 ps at FF against 47.05 ps, ``ring_clk``'s 49.6 ps at SS against 250 ps, and clock slew 43.5 ps at TT against 60 ps (T6: 42.2, 29.4, 28.9, 50.0 and 43.9 ps), since the stage kept every clock wire.

Own checks and views
====================

On T7's final database and netlist:

.. code-block:: text

   SHIFT-D PASS 72 scan cell functions in 9 Liberty files ignore D with SE high; 288 writer flip-flops in build/belchen_enc/6_final.v take SE from scan_en through buffers and inverter pairs alone
   SCAN PASS belchen_enc: 9 chains, 72367 flops, lengths 8961 8961 8961 8961 8961 8961 8961 8962 678, every pattern bit returned
   TARGETS PASS ... belchen_enc: SLVT 0.4% of 67785 cells, outline 1244.3 x 246.2 um, 5.05:1, 8 partitions in a row, channels up to 7.83 um
   FLAT FAIL setup -3.7 ps in func SS; setup WNS -3.7 ps (func SS), hold WNS 0.5 ps (func FF), slice-to-partition skew -115.6 to 60.5 ps

Flat timing, with R9b's partitions flattened in, finds the sign-off's setup endpoint and nothing else: hold is +16.8 ps at SS and +0.5 ps at FF in func, +28.9 ps and +5.6 ps in shift (T6: -5.0 ps in func and -7.5 ps in shift at FF).
``make views-belchen_enc``, ``make handoff-frozen`` and ``make picture-routed-belchen_enc`` ran again on T7's final database, so the frozen hand-off set and the README's picture are T7's.

Top ECO trial on T6's final database
====================================

The top ECO trial of the T6 record had stopped in its closing incremental global route after three hours on T5's final database.
The same trial script (``flow/belchen_enc/eco.tcl`` of ``f2ee929`` with the detailed route left out and the round's timing read on global route parasitics) ran on a copy of T6's final database, ``ECO_STEP=extract`` and then the ECO step, on one thread outside the build:

.. code-block:: text

   late kit: 0 banned instances in the frozen database
   stage 7_eco_initial setup WNS -91.9 ps TNS -1482.6 ps hold WNS -12.6 ps
   strip taps: 1 delay stages added
   late kit: 0 banned instances swapped
   [INFO RSZ-0038] Inserted 172 buffers in 148 nets.
       final | 0 | 51 | 36 | 0 | 15 | +0.0% | -18.344 | 0.0 | -18.3 | 1 | u_cfg_writer.load_history\[0\]$_SDFF_PN0_/D
   [INFO RSZ-0032] Inserted 11 hold buffers.
   repair changed 322 cells and 694 nets; 69623 wires destroyed, 2935 clock nets keep theirs
   stage trial_grt setup WNS -9.9 ps TNS -34.7 ps hold WNS 3.3 ps

The whole step, its closing incremental global route included, took 4 min 30 s.
On T5's database the round had changed 1,569 cells and 3,125 nets (299 hold buffers, on top of T5's own 1,415) before the call that did not end; here it changes 322 cells and 694 nets, and no net loses its non-default rule (no ``GRT-0273``).
So the stop follows T5's database and the size of its change set, not the ECO script; what inside the global router kept it in maze routing was not traced.
The late capacitance costs the worst setup path, ``u_port1``'s ``cfg_free`` into ``load_history[0]``, 53.9 ps at SS (-38.0 to -91.9 ps), and the round's setup repair leaves it at -18.3 ps: the class that T7's ``cfg_free`` buffer takes on.
No detailed route, finish or sign-off of this trial ran.

A weakness found on T7: slew at the partitions' inputs
======================================================

A scratch session on T7's last repair stage (its database and SPEF, func constraints), with the limit of 320 ps set on the whole design, counts 1,664 pins over it: the two that the sign-off reports and 1,662 partition input pins, 1,599 of them ``cfg_wr_data``, 46 ``cfg_wr_index``, 12 ``cfg_wr_target``, 3 ``cfg_wr_en`` and 2 ``test_mode``.
The worst is ``u_port0/cfg_wr_data[254]`` at 2,495.9 ps: ``place34000`` (``BUFx5``) drives 120.8 fF of wire along four partitions, 65.5 ps at its output, 722.2 to 2,495.9 ps at the four partition pins.
The path is the writer's broadcast bus, timed over three cycles, so its setup slack is +1,154.6 ps; the slew is what is wrong, since the partition's cells behind the pin take 2.5 ns or more where their own Liberty limit is 320 ps and the partition was signed off with a ``BUFx2`` at its inputs.
Neither the sign-off's electrical check nor the flow's electrical repair sees these pins, because the partition's timing view (``write_timing_model``) gives its input pins no ``max_transition``.
Earlier runs of the top were not measured for it.
The fix is in the partition's views: each input pin carries the limit of the cells behind it, so that the top's repair buffers the bus and the sign-off judges it; that changes the views, and with them every stage of the top from placement on.

A trial of the next stage
-------------------------

A scratch run of ``fix.tcl`` on T7's own database and SPEF, with the design's slew limit of 320 ps set on every pin (the partition inputs too) ahead of the repairs and a setup margin of 25 ps, its detailed route left out (7 threads, outside the build):

.. code-block:: text

   stage 5_3_fix_initial setup WNS -3.7 ps TNS -3.7 ps hold WNS 1.8 ps
   [INFO RSZ-0034] Found 547 slew violations.
   [INFO RSZ-0038] Inserted 1701 buffers in 547 nets.
       final | 0 | 24 | 23 | 0 | 7 | +0.0% | 25.459 | 0.0 | 0.0 | 0 | u_in_slice5.g_input_side.ready_q$_SDFF_PN0_/D
   [INFO RSZ-0032] Inserted 14 hold buffers.
   repair changed 1763 cells and 2432 nets; 69697 wires destroyed, 2936 clock nets keep theirs

Legalisation placed every cell (largest move 24.5 um).
The closing incremental global route had not ended after 23 minutes on one core, against minutes for T6's round with 3,367 changed nets, and the run was stopped there; it had printed nothing since the legalisation.
That makes two such stops, both with a large change set on a database that had already been through a routed repair round (T5's final, 1,569 cells; T7's last repair stage, 1,763 cells).
The same call ended in minutes with a large change set on a detailed route (T6's round from T4's route, 1,707 cells) and with small ones on repaired databases (T7's stage, 84 cells; the ECO trial on T6's final, 322 cells).
The cause is not traced; a stage that buffers the broadcast bus needs either that cause or its guides made another way (a full global route of the signal nets, for one), or the bus buffered before routing.

Next
====

- The stage's reroute of every signal net took at least 13.7 ps of setup from one endpoint and added at least 70 ps of slew at two pins, and T7 misses by 3.7 ps and 6.6 ps.
  A stage that repairs with a wider setup margin takes that in at little cost: on T7's own extraction (a scratch session, func constraints) 6 endpoints lie under 10 ps of setup slack, 16 under 15 ps, 35 under 25 ps and 54 under 30 ps, while 13 lie under 8 ps of hold slack, 956 under 12 ps and 13,097 under 20 ps, so the hold margin stays at 8 ps.
  Slew needs the partition inputs settled first (below).
  Each such try costs the stage's full reroute (4 h 13 min here).
- Routing only the changed nets would remove the spread at its cause; it stays open after three attempts (T4 record).
- The partition views' input slew limit first, since it reopens the top's placement; then the last repair stage with the wider setup margin, the whole sign-off run of the top with ``--record``, and the top's ECO on that database.

Not run
=======

The whole ``signoff run signoff/belchen_enc.toml`` of T7 has not run, so DRC, LVS, IR drop, power and the other layout checks are T6's; the stage adds 75 cells to T6's layout (8 of them the ``cfg_free`` buffers) and routes every signal net again.
