===============================================================
TP8 and TP9: the configuration path seeded beside the broadcast
===============================================================

TP7's last global-route overflow (134 units after two iterations with M8 in range) lay in the north strip at
x = 350 to 550 um, most of it at x = 500 to 550 um, the west edge of the broadcast lattice (x = 515.9 to 655.9 um).
These runs place the top again from the floorplan of ``9f5a0c5`` (north strip 28.08 um, 1,171.9 x 246.2 um) with the
partition views of R6.

Why the broadcast lattice's west edge
=====================================

Every broadcast net (266) connects all eight partitions' ``cfg_wr`` pins, so it crosses every vertical cut of the
north strip wherever its register stands. The ring node's hold register (274 bits) loads the broadcast registers bit
for bit, and with the ring node seeded in the west column (TP7) all 274 hold nets ran east along the strip to the
lattice: at its west edge 540 long nets met. The staging register (256 bits) loads the hold register bit for bit too,
and the ring node writes it from one 32-bit word and reads it back through a 32-bit 8-to-1 multiplexer.

Three changes
=============

``global_place.tcl``:

- TP8 seeded each bit's hold and staging registers in the two rows above its broadcast register, and their gates in the
  strip's top row at the centre of their registers; the hold register's mask bits (266 to 273) go beside the writer's
  control. Only the write word, the commit fields, the enables and the read-back then leave the middle of the strip
  for the west column.
- TP9 also orders the broadcast lattice by the staging register's bit within its word, then by word, in place of the
  first placement's order, so that each bit of the read-back multiplexer and of the write word has its eight registers
  in one column of the lattice.

``session.tcl`` (``top_route_layers``, TP9 only): M3 to M7 keep 15% of their tracks in global routing in place of 25%;
M2 keeps 25% for the cells' pin access. After the tree the strips' cells fill 19% of their rows (TP7, 9,620 of
50,196 um2). On TP7's own tree database, two congestion iterations left 10 units of overflow in place of 134.

Global-route probes
===================

``global_route -congestion_iterations 2 -allow_congestion`` on each run's tree database, M2 to M8 with M8 at no
capacity, no pin access. TP8 at the flow's adjustments of then (25% on M2 to M7), 6 threads:

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1819579        527348           28.98%             2 /  0 / 70
    M4             1772329        511032           28.83%             4 /  0 / 116
    M6             1093669        278473           25.46%             2 /  0 / 39
    Total         11532597       2044315           17.73%             8 /  0 / 225
    [INFO GRT-0018] Total wirelength: 1310584 um

The wire length fell by 14% from TP7's 1,519,515 um, but the overflow moved into the lattice itself (x = 500 to
600 um; the nets with most overflow were ``u_ring_node.hold_source`` bits, the staging outputs): in the first
placement's order the 256 staging outputs converged from the whole lattice on the read-back multiplexer.

TP9 with the ordered lattice and the flow's new adjustments, 8 threads, on the real build's tree database
(``build/belchen_enc/4_cts.odb``):

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1819712        482195           26.50%             1 /  0 / 1
    M3             2527707        495235           19.59%             0 /  0 / 0
    M4             1975795        521479           26.39%             1 /  0 / 2
    M5             1893458         82125            4.34%             0 /  0 / 0
    M6             1258542        286452           22.76%             0 /  0 / 0
    M7             2994214         92924            3.10%             0 /  0 / 0
    Total         12469428       1960410           15.72%             2 /  0 / 3
    [INFO GRT-0018] Total wirelength: 1251324 um

Three units of overflow remain after two iterations, all in the north strip at x = 550 to 600 um.

Placement and tree
==================

=====  =====================================  ==================  ============  =========  ===========================
run    stage                                  setup WNS / TNS     hold WNS      cells      area (um2)
=====  =====================================  ==================  ============  =========  ===========================
TP7    3_place                                +10.6 / 0           -36.6         48,666     8,163.1
TP8    3_place                                +13.9 / 0           -36.4         47,406     8,036.0
TP9    3_place                                +11.2 / 0           -36.2         47,252     8,012.0
TP7    4_cts                                  -51.6 / -1,889.6    -195.0        59,111     9,619.7
TP8    4_cts                                  -63.5 / -2,675.6    -198.4        57,452     9,412.5
TP9    4_cts                                  -41.0 / -2,379.4    -238.4        57,315     9,391.0
=====  =====================================  ==================  ============  =========  ===========================

(``reports/3_place_summary.txt`` and ``reports/4_cts_summary.txt``; setup at SS. The tree stage's figures come before
its hold repair.)

The ring tree now has a second tap in the north strip for the 13 gates of the staging and hold registers
(``ring tap north at x 577.5 um, 13 sinks``). Its registers' clock arrives about 400 ps after the column's
(``4_cts_skew.txt``: source latency 641.7 ps at a staging register against 238.3 ps at a response register), which
the hold repair of the later stages covers on the paths from the message register; ring_clk has a 5 ns period.
