==========================================================
TG2: global route of the top and the north strip's height
==========================================================

TG2 routed TC7's clock-tree database globally on M2-M7 (adjustment 0.25, 4 threads) with three congestion iterations, to find where TG1's overflow lay.
It ran for 22 minutes and kept overflow on every layer below M7:

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1370808        439815           32.08%            20 /  2 / 104607
    M3             1734703        458776           26.45%             4 /  8 / 69349
    M4             1333925        429339           32.19%            11 /  1 / 39161
    M5             1269510        131799           10.38%             4 /  5 / 7925
    M6              822487        207402           25.22%            10 /  0 / 7014
    M7              806399         14226            1.76%             1 /  2 / 52
    Total          7337832       1681357           22.91%            50 / 18 / 228108

Diagnosis
=========

The congestion report lists 80,000 cells.
Of the first 20,000, 16,666 units of horizontal and 13,054 of vertical overflow lie over the partitions, where every cell has no capacity, and 1,916 units in the north strip itself, between x = 100 and 500 um.
Only 238 nets have pins in both strips, so wires that cross the row are not the cause: the north strip's own horizontal wiring did not fit and spilled over the partitions.

A single test net from the south strip to the north strip at x = 691 um, routed alone on the floorplan, took the channel at x = 740 um on M3 rather than M7 over partition 4.
Global routing thus gives the partitions no vertical room on M7 either, and every crossing goes through a channel or the west column.

The north strip (14.04 um) holds the input slices, most of the counters (4,043 of their 4,368 flip-flops in TC4), the writer's 266-bit broadcast (data, index and target) along the whole row and the ring node's hold registers, while the south strip holds the output slices alone.

Fix
===

The north strip is now 21.6 um tall, which gives it half as much routing again; the outline goes from 5.05:1 to 4.89:1 (1,171.9 x 239.8 um).
TG1's extra iterations had been slowed further by the unbuffered scan enable (14,994 pins) and 15,660 hold buffers, which TC7 removed.

TG3
===

TG3 is the flow's global route of TC8 (21.6 um north strip, 5 threads, then lowered in priority).
It still ran extra congestion iterations after 30, dropped the trees' non-default rules and started a third round of 30, and was stopped after 80 minutes in a fourth round, with no overflow figure written.
The taller strip did not remove the overflow, so the strip's height is not the whole cause.

The placement of TC8 (``runs/belchen_enc_place.png``, drawn from ``3_place.def``) shows it: the north strip is packed solid from about x = 300 to 600 um, above partitions 2 and 3, and nearly empty above the others.
The placer drew the counters of every port, the writer and the ring node's hold registers towards the middle of the row, where the shared read bus, the broadcast and the central reset meet, so the overflow of TG2 (x = 100 to 500 um) is local density rather than the strip's capacity.
The next runs must keep each port's counters above their own partition (a region per port, or lower target density in global placement) before the strip's height is judged again.

Not done
========

Neither TG2 nor TG3 reached detailed routing, which refuses to start from a route with overflow.
