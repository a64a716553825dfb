=========================================================
T2 to TG1: top placement, clock tree and global route
=========================================================

These runs take the top from the global placement of T1 through placement with repair, the clock tree and global routing, on 3 threads, against the partition's placed views (insertion delay 93 ps, clock pin 533 fF).
Every figure that depends on the partition rests on those views and is an estimate until the routed partition's views replace them.

Constraints
===========

T1 had left three questions in the func SDC, settled first:

- Scan outputs. In func they show the last flip-flop of each chain and nobody samples them, so their setup check is dropped by a false path on ``scan_out[*]`` with that reason, and the hold check stays. Shift mode times them against the 10 ns scan clock with 2.5 ns outside.
- Counter read bus. The snapshot words are held from the snapshot done toggle until the next request, and the ring node samples the word one ring cycle after it sets ``count_select``. The bus now has ``set_max_delay 4500 -ignore_clock_latency`` from the snapshot registers to ``u_ring_node.response_n*/D``, one ring period less 500 ps for the clk insertion that the option leaves out.
- Reset ports. ``rst_n`` and ``ring_rst_n`` now have port budgets (470 ps outside, against their own clocks) and keep their hold checks, where T1 bounded them by ``set_max_delay`` alone. Their paths into the other clock's synchroniser stay under the one-period crossing bound.

Two faults showed on the way:

- T2 gave the ring reset 2.5 ns outside, as the ring ports have, and its path into the clk synchroniser then missed the 941 ps crossing bound by 1,618.6 ps. Half a clk period fixed it.
- The read-bus bound did not apply in T2, where the path still showed ``941.0 max_delay``. The scan swap destroys and recreates every flip-flop, so an exception that names them is lost. Global placement now checks the SDC before the swap and reads it again after (a check after the swap alone fails on 14,736 unconnected SI pins).

Placement
=========

``place.tcl`` stitches the chains and repairs:

- Chains 0 to 7 run from ``scan_in[k]`` through top segment k into ``u_port0/scan_in[k]``, and the netlist carries them on to ``scan_out[k]``. The 14,058 clk flip-flops are cut into 16 bands of equal count from south to north, and segment k runs east along band 2k and back west along band 2k+1, so each starts and ends at the west end (1,757 or 1,758 flip-flops a segment).
- Chain 8 holds the 678 ring_clk flip-flops, south to north in the west column, and ends on a flip-flop that is no synchroniser's first stage.
- Ports are buffered, ``repair_design`` runs, then ``repair_timing`` at SS and FF with SLVT barred, then once more with SLVT allowed.

In T3 the worst path was the core reset synchroniser in the west column to ``in_ready[7]`` at the east end, combinational under the 425 ps output budget (-151.2 ps after repair):

::

    u_core_reset_sync.stage2$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)   58.6
    _42565_/Y (OR2x6_ASAP7_75t_SL)                              ...
    output22617/Y (BUFx12f_ASAP7_75t_SL)                       639.2
    in_ready[7] (out)                                           -151.2   slack (VIOLATED)

T4 fixes the synchroniser's last stage at the centre of the north strip before global placement (539.2, 243.5 um), which halves its reach to every port. The reset also enters every clock-gate enable, so global placement saw the counters' gates in the south strip at -356.6 ps, but repair brought the worst slack to -107.5 ps and left the rest in the counters' carry paths.

Clock tree
==========

``clock.tcl`` takes the partitions' clock pins off the clk net, builds a trunk of BUFx16f buffers along the north strip (pin buffer, root at the centre of the partition row, a repeater halfway to each half node, quarter nodes, one tap above each partition's clock pin, every branch of a level the same length), moves every register and gate left on clk to the nearest tap, and lets the builder make the trees below the taps, on ring_clk and on every gate's output. Each partition's pin is then fed so that it arrives at the mean of the top's registers less the view's insertion delay (``max_clock_tree_path``, 93.2 ps at SS).

- TC1 fed each pin from its tap through a BUFx4. The view gives the pin the placed partition's whole unbuffered clock net (``capacitance : 533.3071``), and the pins arrived at 1,129 to 1,189 ps against a target of 442 ps. Hold repair stopped at RSZ-0060 after 10,929 buffers.
- TC2 used a BUFx24 and walked up the trunk until the pin was not late. Ports 2 to 5 came within 17 ps of the target, but ports 0, 1, 6 and 7 were fed from the pin buffer over 450 um of unbuffered wire (991 ps of slew at ``u_port7_clock/A``, pins at 524 to 721 ps). Hold repair stopped at RSZ-0060 again, after 10,975 buffers, with 9,527 endpoints.
- TC3 tried the builder's own tree over the whole clk net instead of the trunk. Its mean register latency was 1,259 ps at SS against 525 ps, and no tree buffer stood within 70 um of ``u_port7/clk``, so the trunk stays.
- TC4 (the database 4_cts.odb) feeds every pin from its tap or quarter node only. All eight pins arrive at 542 to 549 ps, 110 to 117 ps after the target, which the 533 fF pin alone causes.

The trunk works, but the gates' own trees are not balanced against the registers that hang straight on the taps. The skew report shows it:

::

    Clock clk
     712.17 source latency u_out_slice3.g_group[4].head_bits_n[24]$_DFF_P_/CLK ^
    -420.92 target latency u_counters3.out_frame$_SDFF_PN0_/CLK ^
    --------------
     281.65 setup skew

Hold repair therefore inserted 15,660 buffers in TC4 (cells 48,102 to 66,266) and still left -113 ps, mostly the slice registers into the partitions' inputs, whose pins are late. Setup after the tree is -273.7 ps, led by ``u_port7`` to the configuration writer's broadcast gates (the gate's clock is early by its own branch) and by ``rst_n`` into the ring-side synchroniser at -178.2 ps, since after the tree the port's input delay counts from the reference register's clock arrival (525 ps) and the crossing bound of 941 ps ignores only the clock latency.

Global route
============

TG1 routes 4_cts.odb globally on M2-M7 (trees on M4-M7, adjustment 0.25). Pin access and the first pass took 12 minutes on 3 threads. 30 congestion iterations did not remove the overflow, so the router dropped the trees' non-default rules (GRT-0273 on ``clknet_0_clock_tap2`` and 14 more) and started 30 more:

::

    [INFO GRT-0101] Running extra iterations to remove overflow.
    [INFO GRT-0102] Start extra iteration 29/30
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_clock_tap2_regs

The run had not ended after 42 minutes, so this record has no overflow count, congestion map or routed slack yet. With overflow the stage writes 5_1_grt.odb and the congestion report and skips repair, and detailed routing refuses to start from it. Horizontal wiring at the top has only the two strips (14.04 and 11.88 um tall), since the partitions block M1 to M6 and M7 runs vertical, and TC4's 15,660 hold buffers sit in the same strips, so the congestion is expected there. The first remedy is the gate balance above, which removes most of those buffers.

Open
====

- Balance the gates' branches: build the gated trees first and hang the gates on the taps with their branch delay, or give the gates no tree and upsize them. The hold buffers of TC4 are a symptom and are not worth routing.
- The partition pins wait for the routed partition's views, whose clock pin is one buffer and whose insertion delay is real. The views of the partition's new floorplan also change the top's size, which every script derives from the LEF, and the bump feed points in the sign-off configuration, which are typed in.
- The crossing bound of ``rst_n`` into the ring_clk synchroniser (and of ``ring_rst_n`` into the clk one) must allow for the reference pin's clock arrival once the tree is built.
- ``in_ready`` still takes the core reset in the same cycle across half the die (-107.5 ps at placement).
- Detailed route, fill and GDS were not run. The early sign-off run on 3_place.odb passed (SIGNOFF PARTIAL, 5 passed: lock, placement, exceptions, constrained, sdc) after the reset ports got their entries in the configuration. It had failed once on ``input_delay/func: ring_rst_n, rst_n: no [[timing.port]] gives input_ns``.

Results
=======

.. list-table::
   :header-rows: 1

   * - run
     - stage
     - setup WNS (SS)
     - TNS
     - hold WNS
     - overflow
     - cells
     - area (um2)
     - SLVT
     - time
   * - T1
     - global placement
     - -650.3
     - -59,641.6
     -
     -
     - 41,607
     - 7,554.2
     - 0
     - 5 min
   * - T2
     - global placement
     - -1,618.6
     - -29,727.4
     -
     -
     - 41,601
     - 7,549.7
     - 0
     - 5 min
   * - T3
     - global placement
     - -293.2
     - -23,934.2
     -
     -
     - 
     - 
     - 0
     - 5 min
   * - T3
     - placement
     - -151.2
     - -1,680.0
     - 
     -
     - 47,844
     - 8,119.0
     - 1.0%
     - 4 min
   * - T4
     - global placement
     - -356.6
     - -134,098.8
     -
     -
     - 
     - 
     - 0
     - 4 min
   * - T4
     - placement
     - -107.5
     - -3,110.8
     - 
     -
     - 48,102
     - 8,178.5
     - 1.1%
     - 9 min
   * - TC2
     - clock tree, before repair
     - -418.7
     - -26,570.3
     - -218.0
     -
     - 
     - 
     - 
     - failed at hold repair
   * - TC4
     - clock tree, before repair
     - -304.1
     - -24,191.6
     - -137.1
     -
     - 
     - 
     - 
     - 
   * - TC4
     - clock tree, repaired
     - -273.7
     - -13,401.4
     - -113.0
     -
     - 66,266
     - 9,879.0
     - 1.5%
     - 14 min
   * - TG1
     - global route
     - 
     - 
     - 
     - not removed after 30 iterations
     - 66,266
     - 9,879.0
     - 1.5%
     - over 42 min, not ended
