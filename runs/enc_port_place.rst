===========================================
P1 and T1: first placement of both levels
===========================================

P1 placed the depth-11 partition netlist (24,321 cells, 7,200 flip-flops) with ``make place-enc_port`` on 8 threads.
The core was sized from the netlist: (3,505.7 um2 x 1.20 + 8,730.1 um2) / (0.48 x 221.4 um) = 121.77 um wide, so the die is 123.93 x 223.56 um.

.. list-table::
   :header-rows: 1

   * - stage
     - WNS at SS
     - utilisation
     - cells
     - buffers
     - SLVT
     - time
   * - floorplan
     - 
     - 45.7%
     - 24,321
     - 1,472
     - 0
     - 12 s
   * - global placement (scan flops swapped)
     - +73.6 ps
     - 48.1%
     - 24,905
     - 2,031
     - 0
     - 1.5 min
   * - placement (chains stitched, repair)
     - +57.6 ps
     - 48.3%
     - 25,510
     - 2,636
     - 0
     - 1 min

A trial global route of the placed partition had no overflow, with M3 the busiest layer at 42%, and the worst slack fell to +18.3 ps with global-route parasitics.
The worst paths are the key extractor (``frame_len`` to the key register, +57.6 ps) and the ``out_ready`` to ``in_ready`` path across the partition (+72.4 ps).
The template staging flip-flops sit a median 71 um (at most 112 um) from their macro pins, against the plan's 40 um; the SRAM read path still has +590 ps, so they were not fenced (a fenced trial made global placement diverge, GPL-0305).
The floorplan check passed on the placed partition and was seen to fail on a copy with a macro rotated to R90 and a scan pin moved to the north edge.

T1 placed the top globally with the partition's placement-stage abstract: eight partitions in one row with 7.83 um channels, a 30 um west column, a 14.04 um north strip and an 11.88 um south strip, a die of 1,078.5 x 251.6 um.
With no repair yet, the worst slack was -650 ps (TNS -59.6 ns).
The two worst groups are the scan outputs of partition 7, 1 mm from the west-edge test ports under a half-period functional output delay, and the counter snapshot read bus into the ring node under a one-period bound; both are constraint questions handed to the top's next run.
The outline is 4.29:1 against about 5:1, since the upright option macros make the partition 221.4 um tall and 48% makes it 121.8 um wide; the floorplan check fails the top on it.
