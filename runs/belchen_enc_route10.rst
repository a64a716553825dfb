=====================================================================
T8: the top from placement with limited partition views
=====================================================================

T8 runs the top again from global placement with the partition views that carry the kit's slew limit on their input pins, the ``cfg_free`` buffers placed with the design, a hold repair that is called again while it adds cells, and a global route stage that routes the die again after its repair.
It ran with ``make route-belchen_enc TOP_NUM_THREADS=10`` and the flow of ``a495363``.
It reached the detailed route, which the machine's stop ended within its first hour; the build folder was lost with the machine, so the figures below are those that the run printed and that were read off its stage databases at the time.

What changed against T7
=======================

- Partition views: ``scripts/view_limits.py`` writes the kit's ``default_max_transition`` (320 ps at each corner's library) on every input pin of each ``write_timing_model`` view (583 input pins and buses per view, at SS, TT and FF); the views are otherwise those of R9b.
  On T7 the missing limit had hidden 1,662 partition input pins over 320 ps, up to 2,495.9 ps on the writer's broadcast bus (T7 record).
- ``cfg_free``: the ``BUFx6f`` at each partition's ``cfg_free`` pin comes from placement (``partition_output_buffers`` in ``flow/belchen_enc/session.tcl``, called by ``place.tcl`` ahead of the electrical repair), so that every stage times it; ``fix.tcl`` no longer adds it.
- Setup margin: the routed rounds (``repair.tcl``, ``fix.tcl``) repair setup to 25 ps, since T7's reroute took 13.7 ps from a path that its stage had not changed.
- Hold repair: ``bounded_hold_repair`` calls OpenROAD's hold repair again, up to four times, while a call adds cells and the worst hold slack lies under the margin; its 30% bound on added cells is counted from the database.
- Global route stage: after its repair the stage legalises and routes the whole die again (``global_route -allow_congestion``, 30 congestion iterations, resistance-aware, 10% critical nets) in place of an incremental route.

Why the hold repair is called again
-----------------------------------

At T8's tree stage the first hold call reported 213 inserted hold buffers, while the database held 15,597 more cells than before the call, and stopped with -142.5 ps of hold left.
OpenROAD's hold repair resets its count of inserted buffers when it undoes an insertion (its journal restore), so its own bound and its reports count only the buffers after the last undo, and it stops early.
A second call on the same database took the worst hold to +8.0 ps in a probe, and so the flow's wrapper counts the added cells from the database and calls again.

Why the global route stage routes the die again
-----------------------------------------------

After the stage's repair (230 buffers and legalisation moves up to 79 um) the incremental global route ran 20 minutes in FastRoute's maze stage on one thread without ending; a debugger backtrace of the process showed ``GlobalRouter::endIncremental``, ``updateDirtyRoutes`` and ``mazeRouteMSMD``.
That is the third such stop of an incremental global route after a large change set (the T6 and T7 records have the other two); a full route of the die took 9 min 30 s.

The run
=======

.. code-block:: text

   3_place:  partition outputs: 8 buffers on cfg_free
             buffer_ports 2,336 inputs, 2,418 outputs
             repair_design: 182 slew violations, 428 buffers
             stage 3_place setup WNS 9.5 ps hold WNS -20.1 ps      cells 49,148, area 8,112 um2
   4_cts:    stage 4_cts_tree setup WNS -114.9 ps hold WNS -199.2 ps
             hold call 1: 15,597 cells added, hold WNS -142.5 ps
             hold call 2: 137 cells added, hold WNS +1.5 ps
             hold call 3: 0 cells added
             stage 4_cts setup WNS -25.6 ps TNS -867.9 ps hold WNS 2.7 ps
             clk latency 429.3 to 956.8 ps
   5_1_grt:  first global route 9 min 30 s, 0 overflow
             setup WNS -8.1 ps hold WNS -7.2 ps
             repair_design 81 nets, 125 buffers; setup repair 105 buffers, 66 cells resized (+10.1 ps on estimates)
             second global route of the die, 0 overflow, 0 congestion markers
             stage 5_1_grt setup WNS -14.8 ps TNS -53.4 ps hold WNS -7.9 ps   SLVT 0.4% (281 cells)

At placement no ``cfg_wr_data`` pin lay over the slew limit (a scratch session on the placed database).
At global route the worst setup endpoints were inside ``u_counters6`` (``low[20]``, -14.8 ps), ``u_counters4`` (``carry``, -12.3 ps), ``u_port0/cfg_wr_en`` (-11.4 ps) and ``u_counters3`` (``high[29]``, -6.8 ps).
A scratch session on the ``5_1_grt`` database with global route parasitics counted 82 pins over the slew limit (worst 452 ps at ``place37374/A``), of them 4 partition inputs (worst ``u_port3/in_data[137]``, 352 ps), against T7's 1,662.

Detailed routing started on 10 threads and was ended by the machine's stop within its first hour; no later stage of T8 ran.

The T7 sign-off run
===================

Beside T8, the whole ``signoff run signoff/belchen_enc.toml -j 4 --record`` ran on T7's final database with the limited partition views.
The machine's stop ended it after about four hours, while its timing and DRC checks ran, so it wrote no verdict and no figures; ``runs/signoff.csv`` keeps T6's.
The checks that had ended had passed: lock, size, design, structure, equivalence, RTL comparison, bench (16 of 16), coverage, gate-level simulation (24 of 24), macros, power (4 of 4, 53 min) and routing (6 of 6, 2 h 28 min); antenna was not applicable, and the mutants had run.
Its output folder was lost with the machine.

Next
====

The build is redone from committed files on the new machine: the partition first (R10), its views, then the top from its floorplan.
T8's global route stage misses setup by 14.8 ps on estimates, inside the routed round's reach of T7 (-38.0 ps to -3.7 ps over two rounds), and hold by 7.9 ps; its detailed route, routed repair stage and last repair stage have not run.
