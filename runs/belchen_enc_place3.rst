==========================================================
TP1 to TP7: the top's placement with seeded registers
==========================================================

TG2 and TG3 showed the north strip packed solid above partitions 2 and 3, where global routing overflowed.
These runs place the top again from the same floorplan (21.6 um north strip, 1,171.9 x 239.8 um) with the flow's
``global_place.tcl`` and ``place.tcl`` in a build folder of their own (``BUILD_DIR``), 4 or 8 threads, against the partition
views of R5.

Where the first placement put the cells
=======================================

A probe listed the flip-flops of each unit by the name prefix that synthesis keeps (the logic between them is flat and
anonymous). After the first global placement of TP1, the counters of ports 4 to 7 were centred at x = 468 to 520 um,
though their partitions stand at x = 604 to 1,170 um:

::

    u_counters4     554 cells  centre   468.0  224.8  x   323.4-  665.9
    u_counters7     554 cells  centre   504.0  225.4  x   430.5- 1017.7
    u_ring_node     687 cells  centre   435.5  216.8  x     1.9-  533.2 y   84.0- 229.9

Each port's counters read 17 input and 17 output signals of their own port, but their 64-bit read word, the word
select and the two snapshot strobes meet the shared read bus, so the placer drew all eight sets to the middle of the row.
The ring node split between its ports in the west column (message and response registers) and the middle (hold and
staging registers), 530 um apart, which is the span that gave TC8's ring_clk tree 440 ps of skew.

Seeding
=======

``global_place.tcl`` now places globally once, then moves each port's counter flip-flops onto an even lattice over their
own partition in the north strip, in the order of the first placement, and the ring node's flip-flops (with the ring-side
synchronisers) onto a lattice 80 um wide at the middle of the north strip, beside the writer that their hold registers
feed. These are held FIRM while global placement runs again, so that the logic between them follows, and are released
before legalisation.

=====  ==================================================  ==================  ============  =========
run    seeding                                             setup WNS / TNS     hold WNS      cells
=====  ==================================================  ==================  ============  =========
TC8    none (earlier flow)                                 -119.6 / -1,882.5   -28.2         46,066
TP1    counters, strip from the first placement            -128.1 / -602.9     -37.0         47,961
TP2    TP1 and the ring node at the middle                 -155.0 / -700.7     -36.7         47,477
TP3    TP2, output-event registers in the south strip      -73.8 / -760.5      -36.7         48,085
TP4    TP2, all counter flip-flops north, rst_n bound      +10.0 / 0           -36.8         47,327
=====  ==================================================  ==================  ============  =========

(``reports/3_place_summary.txt`` of each; setup at SS, ideal clocks.)

- TP1 and TP2: the worst paths ran from ``rst_n`` (west edge) to the port synchronisers' first stages at ports 4 to 7.
  The buffered wire to port 7 took 555 ps against the 443 ps that the half period outside leaves. The SDC now bounds
  ``rst_n`` into the nine first stages by one clk period after the half period outside (``set_max_delay 1411``, reason
  in the SDC): the pin is asynchronous and the nine synchronisers already release up to a cycle apart.
- TP3 seeded the output-event registers (``out_frame``, ``out_bytes``) in the south strip beside ``out_ready``; the
  registered event then missed by 74 ps on its way north into the 32-bit adders, so TP4 keeps them with the counters.
- TP2's tree stage (``clock.tcl``) gave setup -115.3 ps (``rst_n`` into the central synchroniser, now under the same
  bound) and -108.0 ps from ``u_port0/cfg_free`` (545 ps clock to output in the partition's view) into the writer at
  the middle of the row, and showed ``test_mode`` as one unbuffered net of 14 pins across the row (slews up to 12 ns),
  which repair_design skips under case analysis. ``clock.tcl`` now frees it for that repair alone.

Global routing of TP2
=====================

A probe routed TP2's tree database globally (``global_route -congestion_iterations 2 -allow_congestion``, no pin access,
4 threads, 11 minutes):

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1617613        573346           35.44%            25 /  1 / 17643
    M3             2035447        616273           30.28%             2 /  7 / 66559
    M4             1570300        492294           31.35%            15 /  1 / 9401
    M5             1491345        117893            7.91%             1 /  6 / 6955
    M6              970404        299773           30.89%             9 /  0 / 3633
    M7              953980         10001            1.05%             0 /  2 / 755
    Total          8639089       2109580           24.42%            52 / 17 / 104946

Less than half of TG2's 228,108, but 39,000 of the report's units lay over partition 3 just below the north strip
(x = 500 to 650 um): the strip's own wiring spilled there. A second probe counted the nets that cross one vertical cut
of the north strip: about 675 at x = 300 and 700 um, and 1,039 at x = 575 um, where the ring node's own nets (185), the
broadcast, the read bus and the ring ports meet. The strip offers about 760 horizontal tracks after the 25% adjustment.

TP5 to TP7
==========

- TP5 widened the ring node's lattice to 200 um and placed the second pass at a density of 45% with routability-driven
  inflation: the overflow stayed at the middle (its probe: 150,044 units, M3 102,926), and the writer, spread with the
  node, missed by 183 ps from ``u_port0/cfg_free``.
- TP6 seeded the ring node in the south strip below the middle, the writer's 266 broadcast registers in the north strip
  beside it, and the writer's 22 control registers as one 12 um block midway between the cfg_free pins of partitions 0 and
  7. Horizontal overflow fell to 742 units, but 158,476 units of M3 overflow appeared over the partitions: the
  node's nets to the north strip ran straight over the partitions, where global routing offers no vertical capacity
  even on M7 (M7 usage 0.09%).
- A probe that kept only four of those nets on TP6's database and routed them alone found each one detoured through a
  channel (x = 597 um) or round the east end (x = 1,170 um) on M2 and M3, with nothing else in the way: global routing
  does not take M7 over a partition, so every net between the strips must use a channel or the west column.
- TP6's tree stage added the writer skew (``clock.tcl``): the control registers' and broadcast gates' clock pins got 6
  BUFx4 stages (incoming -117.7 ps, outgoing +480.1 ps), and the worst setup path became ``out_ready[7]`` into port 7's
  output-byte register (-31.9 ps). The delayed broadcast registers then missed hold by up to 150 ps on their scan inputs,
  which the later hold repairs must mend.
- TP7 puts the ring node in the west column, as the floorplan intends, so that its wiring runs up and down the column,
  and makes the north strip 28.08 um tall (outline 4.76:1, inside the 4.75 to 5.25 allowed) for about 30% more
  horizontal tracks.

TP7
===

Placement met setup (+10.6 ps, ideal clocks). The nets across one vertical cut of the north strip fell to 736 at
x = 300 um and 744 at x = 575 um, against about 985 tracks in the taller strip. After the tree (writer skew: incoming
-119.2 ps, outgoing +328.4 ps, 6 stages) setup is -51.6 ps (``out_ready[2]`` into port 2's output-byte register) and
hold -195.0 ps. The global-route probe (2 congestion iterations, 3 minutes):

::

    M2             1819140        610952           33.58%             3 /  0 / 45
    M3             2314028        720985           31.16%             0 /  2 / 79118
    M4             1772329        572458           32.30%             2 /  0 / 56
    M5             1697085        131402            7.74%             1 /  1 / 7668
    M6             1093669        339320           31.03%             1 /  0 / 22
    M7             1089225          2668            0.24%             0 /  0 /  0

The flow's own global route of the same database (``route.tcl``, pin access, 30 congestion iterations a round, 8
threads) ran three rounds in 54 minutes, dropping the trees' non-default rules after the first, without clearing the
overflow, and was stopped in its fourth.

Horizontal overflow is gone. What is left is vertical, over the partitions (3,101 units of the report over partition 1,
2,410 over partition 7): two-pin nets that repair_design buffered from the south strip to the north strip, the output
events that each port's counters count (``out_valid``, ``out_ready``, ``out_start``, ``out_len``). Global routing still
sends them straight over a partition, where it offers no capacity.

Two probes on TP7's database kept four of these nets alone and routed them: with every supply strap removed, and with
the partition's M6 obstruction removed, each still detoured through a channel on M2 and M3 and took no M7. The same
four nets routed by the other global router (``global_route -use_cugr``) went straight up on M7 over their partitions,
so the missing M7 capacity lies in the default router's model of a hardened block, not in the floorplan or the grid.
CUGR on the whole of TP7's database (33 s) left 80,595 units of wire overflow on 31,324 nets, with its worst resource
at the top edge of the north strip, and timing estimates of -3,589 ps from its detours; it was not taken further.

Two more probes bound the default router's problem:

- With every obstruction of the partition's abstract removed, the same four nets took M3 over the partition, but still
  no M7; the M7 track grid covers the whole die (18,310 tracks at 0.064 um).
- The 774 nets with pins on both sides of the row's middle (the strip-to-strip nets, the trees' taps and the west
  column's own nets), routed alone with 10 congestion iterations, still overflowed by 10,024 units, all on M3 and M5,
  with M7 at 0.30% use: the channels alone do not carry the nets between the strips, so the default router must be
  given M7 over the partitions, or the other router made to work, before the top can route.

The cause
=========

With M8 added to the routing layers at a 100% adjustment (no capacity), the same four nets went straight up on M7 over
their partitions: the default router withholds M7 over a hardened block only while M7 is its top layer. The
global-route probe of TP7's database with ``set_routing_layers -signal M2-M8`` and ``set_global_routing_layer_adjustment
M8 1.0`` (2 congestion iterations, 8 threads):

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1819140        621203           34.15%             2 /  0 / 40
    M3             2314028        631466           27.29%             0 /  0 /  0
    M4             1772329        571308           32.23%             2 /  0 / 69
    M5             1697085        127488            7.51%             0 /  0 /  0
    M6             1093669        322325           29.47%             1 /  0 / 25
    M7             2835907        111581            3.93%             0 /  0 /  0
    M8                   0             0            0.00%             0 /  0 /  0

M7's resource rose from 1.09 to 2.84 million and the vertical overflow vanished; 134 units of horizontal overflow are
left after two iterations, and nothing uses M8. The top's flow now routes globally this way (``top_route_layers`` in
``flow/belchen_enc/session.tcl``, used by global routing, the repair round and the ECO); detailed routing stays on
M1-M7 by its own ``-top_routing_layer M7``.

The flow's own global route of TP7's database with these layers (``route.tcl``, pin access, 12 threads) ran its 30
congestion iterations in 22 minutes without clearing the last horizontal overflow and was stopped early in its second
round. The probe's 95 remaining overflow marks lie in the north strip at x = 350 to 550 um, most at x = 500 to 550 um
(y = 220 to 240 um), where the broadcast registers, the writer's control and port 3's slice and counters meet: the next
placement must thin that spot before detailed routing can start.

The placement picture ``runs/belchen_enc_place.png`` is TP7's (drawn from its ``3_place.def``).
