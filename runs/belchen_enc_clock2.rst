==============================================================
TC5 to TC7: strip taps, clock balance and the core reset
==============================================================

These runs rebuild the top's clock tree against the routed partition's views of run R2, whose clock pin is one buffer (2.3 fF) and whose tree spans 176.4 to 255.6 ps at SS (``min_clock_tree_path`` and ``max_clock_tree_path``).
TC5 and TC6 were trial runs on the placement of T4; TC7 is the flow's own run (``make grt-belchen_enc`` on 4 threads) from a new placement.

Cause
=====

A probe of TC4's tree showed where its skew came from.
Each trunk tap fed one tree over both strips, so the builder put its buffers between them, over the partition, and the south strip's registers came out up to 180 ps later than the north strip's:

::

    north u_in_slice     n  4705 min 431.6 mean 527.0 max 598.1
    south u_out_slice    n  4680 min 524.7 mean 642.1 max 721.4

Fix
===

- Each trunk tap now feeds the partition's clock pin through a BUFx12 and two strip taps, one beside it in the north strip and one in the south strip below the partition.
  The builder works below the strip taps, so no tree spans both strips.
- Delay buffers (BUFx4, 25 ps each at SS) in front of the strip taps and the partition pin buffers bring each feed's mean arrival to a goal.
  TC5 took the latest feed as the goal in every round, and the goal ran away from 690 to 841 ps as each round overshot; the trial was stopped.
  From TC6 on, the goal is the partitions' latest mean in the first round (the pin's arrival plus 216.0 ps, the mean of the view's tree paths), and a feed that is later keeps its place.
- Scan enable gets its buffer tree after the tree, since global route in TG1 met it as one net of 14,994 pins.

TC6 balanced every feed to within 30 ps of the 601.3 ps goal, except the south strip of port 0 (672.6 ps) and port 2 (644.5 ps):

::

    round 1 clock_tap4_north   mean  595.9 ps, goal  601.3 ps
    round 1 clock_tap4_south   mean  606.7 ps, goal  601.3 ps
    round 1 u_port4_clock      mean  600.4 ps, goal  601.3 ps
    round 1 clock_tap0_south   mean  672.6 ps, goal  601.3 ps

Its hold repair then stopped at RSZ-0060 after 22,148 buffers for 13,722 endpoints.
The misses are inside the strips: the gated branches are 25 to 76 ps later than the registers on the strip trees, and up to 150 ps at FF for the counters' snapshot registers against the counters.
TC7 holds every hold repair of the top to a tenth of the cells (5,540 buffers here) and leaves the rest to later stages.

The core reset
==============

With the skew down, the worst setup paths in TC7 were all the core reset: one synchroniser at the north centre drove every slice, counter and gate enable of the row, through some 25 buffers (-281.0 ps to the counters' gate enables, -269.3 ps to the output slice of port 7).
Each port now has its own synchroniser beside its slices and counters (design review S7).
The ring_clk tree also crossed partition 0 (342 ps slews inside it), since the ring node spreads over both strips beside partitions 0 and 1.
A fence of the ring node in the west column failed detailed placement (DPL-0036 on 459 cells that the region shut out), so ring_clk now gets a north and a south tap like clk.
The top bench, coverage and mutants pass on the new RTL (27 of 30 and 18 of 20, the same survivors as before) and ``make xcheck-top-rtl`` passes.

Results
=======

.. list-table::
   :header-rows: 1

   * - run
     - stage
     - setup WNS
     - TNS
     - hold WNS
     - cells
     - note
   * - TC5
     - balance
     -
     -
     -
     -
     - goal ran away (690 to 841 ps), stopped
   * - TC6
     - tree, before repair
     - -434.7
     - -17,935.9
     - -114.6
     -
     - cloned gates of T4's placement; hold repair stopped at RSZ-0060
   * - TC7
     - tree, repaired
     - -281.0
     - -201,437.1
     - -171.0
     - 56,698
     - SLVT 2.3%; clock latency 403.6 to 779.0 ps
   * - TC8
     - tree, repaired
     - -216.0
     - -5,927.6
     - -362.3
     - 55,545
     - per-port synchronisers, ring taps, 21.6 um north strip; SLVT 0.3%

TC7 predates the per-port synchronisers and the ring taps, so its figures stand for the tree alone.

TC8
===

TC8 is the flow's run with the per-port synchronisers, the ring taps and the 21.6 um north strip (commit d0a18a5, views of R2, 4 threads).
Placement came out at -119.6 ps (TNS -1,882.5), against -225.7 ps with the central synchroniser.
After the tree every strip tap lies within 20 ps of the 606.3 ps goal except the south strip of port 0 (671.3 ps).
Hold repair stopped at its bound after 5,497 buffers for 13,202 endpoints.

.. code-block:: text

   stage 4_cts setup WNS -216.0 ps TNS -5927.6 ps hold WNS -362.3 ps
   cells 55545 area 9238.4 um2
   out_ready[7] (input port clocked by clk) | u_counters7.out_frame$_SDFF_PN0_ -216.0
   u_out_slice4.head_valid$_SDFFE_PN0P_ | u_out_slice3.g_group[4].skid_bits[22]$_DFF_P_ -70.2   (hold, FF)
   u_ring_node.response_n[55]$_DFF_P_ | u_ring_node.message[32]$_DFF_P_ -304.1                  (hold, FF)

- The worst setup path is the MAC's ready into the port's output counters: ``out_ready`` enters at the south edge and the placer put the counters in the north strip, so the path crosses the row through a channel.
- Hold at ``clk`` is -70.2 ps. The ring node spreads along the north strip from the west column to x = 500 um, and its tree still has 440 ps between the response registers and the message registers at FF, which the bounded repair leaves at -304.1 ps.
- SLVT is 0.3% of cells.
