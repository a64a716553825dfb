=====================================================
T3: the top on R8's final views, placement to routing
=====================================================

T3 is the top's flow from the floorplan on R8's final partition views (written one corner a session from R8's routed database), 8 threads, with the flow of ``0def075`` (global route and detailed route).
It follows T2e, which had reached global route on R8's views from its global route.

Port budgets and the reference register
=======================================

Cause
-----

T2e's global route left -28.4 ps of hold on 1,985 endpoints, 1,897 of them input slice registers on the ``in_*`` ports (``runs/belchen_enc_clock3.rst``).
The SDC counts every port budget from ``at_mean_arrival``, which names as reference pin the clock pin of the register whose arrival lies nearest the mean, chosen from the parasitics that are loaded when the SDC is read.
The global route stage read the SDC before any parasitics were loaded, so the register was chosen from timing without wires.
A probe on T2e's global-route database (a session of its own, 2 threads) read the SDC that way and then estimated placement parasitics:

::

    chosen before parasitics: clk,u_in_slice2.g_group[3].head_bits_n[43]$_DFF_P_/CLK
    mean clk SS 704.4 ps   chosen register 668.7 ps  (35.7 ps before the mean)
    mean clk FF 454.7 ps   chosen register 425.5 ps  (29.2 ps before the mean)

An input's hold is measured from the reference's early arrival, so a reference 29 to 36 ps before the mean costs the same on every input path; sign-off reads the SDC after extraction.

Fix
---

Each top stage after the tree now reads the SDC once parasitics are loaded: the global route stage after a placement estimate and again after global routing, the detailed route, repair and finish stages after their SPEF, the views after theirs (commit ``0def075``).
The partition's stages still read the SDC before their parasitics; R8's sign-off met hold at its ports (+9.4 ps), and the partition's flow was not changed while R9 ran.

Result at global route
----------------------

.. list-table::
   :header-rows: 1

   * - run
     - hold at global route, before repair (ps, endpoints)
     - setup at global route (ps)
     - overflow
   * - T2e
     - -26.4 (3,164)
     - +6.0
     - 0
   * - T3
     - -28.5 (67, all ``u_ring_node.message`` and ``message_valid`` on the ``ring_clk`` inputs)
     - +2.7
     - 0

The ``in_*`` paths met at global route (the worst at FF +1.7 ps, ``in_end[7]`` into ``u_in_slice7``).
After global route's repair, 70 endpoints miss hold (-30.3 ps), the ring node's message registers and one scan input.

Stage figures (flow reports, placement parasitics up to the tree, global-route parasitics after):

::

    3_place      setup  -17.8 ps  cells 46,509  area 7,909.9 um2
    4_cts_tree   setup -127.6 ps  hold -301.3 ps  cells 49,180
    4_cts        setup  -55.9 ps  hold    +5.3 ps  cells 64,443  (13,441 hold buffers, 1,774 repair buffers)
    5_1_grt      setup   +2.7 ps  hold   -30.3 ps  cells 64,711  overflow 0, SLVT 0.5% of cells

The tree stage's 13,441 hold buffers (T2e: 10,540) are nearly all on the ``in_*`` paths, whose reference register has no common-clock credit (review C6): the cost of the budgets at a tree of about 700 ps, not of skew.

Hold repair at global route (stopped)
=====================================

A second global route stage with hold repair after the setup repair (``repair_timing -hold``, margin 8 ps, bound 2% of the cells) found 523 endpoints and had not finished its first iteration after 30 minutes, since every buffer it adds is routed again at once on global-route parasitics (T1: 47 minutes on 9,274 endpoints, T2f: 45 minutes on 1,985).
It was stopped and the change reverted; the global route stage of ``0def075`` stands, and its database (written before the trial) went on to detailed routing.
Hold after the route is the routed repair stage's.

Detailed routing on the routed top
==================================

T1's routed repair round destroyed the wires of the 471 nets it had changed and called the router again, which stopped at DRT-1231; after the nets around the stopping pin were cleared, the router's first pass took 43 minutes and left 17,429 violations, as long as the first pass of T1's full detailed route (42 minutes, 29,247 violations).
The router works through the whole die on every call, whatever is left open.

A trial in a scratch folder held every other net as fixed special wiring, converted in a session read from the DEF, and routed the open nets alone (``flow/lib/eco_route*.tcl``, ``scripts/def_splice.py``, outside the flow).
On R8's routed partition (its hold stage's database), with the signal nets of 31 cells opened (93 nets) and the nets with a low-metal shape within 1 um of those cells released as well (1,995 nets), the router's first pass took 11 minutes on 3 threads and left 7,471 violations, its second 1,421, mostly shorts and end-of-line keep-outs against the held wiring.
It was stopped after that pass.

The routed repair round (``flow/belchen_enc/repair_round.tcl``) therefore routes every signal net again from resistance-aware guides, with the clock nets keeping their wires unless their pins changed, as the partition's hold stage and ECO round do (commit ``217c717``).

Detailed route of T3 (stopped by the kernel)
============================================

``make route-belchen_enc`` on 8 threads started from T3's global route at 17:55, beside R9's routing stages and, later, R9's sign-off run and ECO.
The router's first pass took 63 minutes and left 32,160 violations (T1: 42 minutes, 29,247), and its second pass stood at 90% with 8,176 violations after 80 minutes (T1: 44 minutes for the whole pass) when the kernel ended it for want of memory at 20:23:

::

    Out of memory: Killed process 3014 (openroad.bin) total-vm:19030136kB, anon-rss:18479428kB

The top's router holds about 18 GB; with R9's hold stage router (about 17 GB), its sign-off run and the ECO round at the same time, the machine's 48 GB ran out.
The top's detailed route must run with at most one other large job beside it.

Not run
=======

The top's detailed route, its routed repair stage (whose round now routes every signal net again with the clock wires kept), the finish and the sign-off run of T3 have not run.
