==========================================================
R6: the partition's last hold misses, by a hold ECO stage
==========================================================

R5 left hold at FF 6.1 ps short at 9 scan inputs (sign-off, func and shift). The flow's own report after the repair round
shows the cause: the endpoints that miss were not among those that missed before the round, and the clock arrivals on
both sides of them had moved, because the round's full reroute also tore up and rerouted the clock nets.

R6 adds a stage, ``5_3_hold`` (``flow/enc_port/hold_eco.tcl``, ``flow/lib/hold_eco.tcl``), on the repaired routed database:
it reads the database's own extraction at SS and FF, runs ``repair_timing -hold`` with the flow's hold margin (8 ps),
legalises the new cells alone with a site of padding, and routes again with the clock nets' wires kept, so that the
skew the repair saw stays. Finish then starts from ``5_3_hold.odb``.

.. code-block:: text

   stage 5_3_hold_initial setup WNS 13.1 ps TNS 0.0 ps hold WNS -6.1 ps
   [INFO RSZ-0046] Found 5 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 7 hold buffers.

Routing the touched nets alone
==============================

The first version destroyed only the wires of the 11 nets that the buffers touched and routed incrementally. The router
stopped at DRT-1231 (a pin without access point) on an untouched flip-flop of the delay line, then, with the wires of
every net on a cell within 3 um of that pin and of every net whose pins span it destroyed (666, then 497 nets), on two
others, each in the second pass:

.. code-block:: text

   [ERROR DRT-1231] Pin u_delay.g_stage\[1\].g_group\[3\].data\[47\]$_DFF_P_/SE does not have access point
   [ERROR DRT-1231] Pin u_delay.g_stage\[7\].g_group\[0\].data\[58\]$_DFF_P_/D does not have access point
   [ERROR DRT-1231] Pin u_delay.g_stage\[5\].g_group\[2\].data\[4\]$_DFF_P_/SI does not have access point

The last pin is the one that stopped R3's incremental route three times. That run was stopped after its third stop.

Routing every signal net, clock nets kept
=========================================

The stage now destroys every signal wire but the clock nets' (34,924 nets) and routes from the updated guides; the
neighbourhood clearing stays as the retry for a DRT-1231 stop. Detailed routing took eight passes on 6 threads
(1 h 47 min): 13,922, 2,318, 1,865, 104, 19, 4, 4 and 0 violations; no antenna violation.

.. code-block:: text

   stage 5_3_hold setup WNS 16.4 ps TNS 0.0 ps hold WNS 8.3 ps
   cells 34822 area 5139.3 um2
   clock latency 282.2 to 371.0 ps, spread 88.8 ps
   worst clock slew 59.2 ps at u_aligner.frame\[2\]$_DFF_P_/CLK
   port registers 663, mean arrival 322.4 ps, worst -37.4 ps at slot_len[9]$_DFF_P_

The clock spread moved by 1.1 ps against R5 (87.7 ps), where the full reroute had moved hold by up to 17 ps.

Sign-off
========

Finish and the per-corner views were built by ``make back_end-enc_port`` from this database, and
``signoff run signoff/enc_port.toml --record`` ran on them (commit 9f5a0c5 with the hold stage uncommitted; its scripts
are committed unchanged with this record):

.. code-block:: text

   FAIL  slack        34 of 36 items passed, 81 s
           fail hold/func/FF: -0.001855 ns (at least 0), cfg_wr_data[220] to u_templates.u_sram3.u_macro/wd_in[92]; 7 of 15659 endpoints miss, by 0.006694 ns in all
           fail hold/shift/FF: -0.001855 ns (at least 0), cfg_wr_data[220] to u_templates.u_sram3.u_macro/wd_in[92]; 7 of 15647 endpoints miss, by 0.006694 ns in all
   PASS  electrical   13 of 13 items passed, 78 s
   PASS  clocks       10 of 10 items passed, 303 s
   figures: ... cell_area_um2=5139.3 wire_length_um=3.6475e+05 power_mw=44.662 period_ns=0.941 setup_slack_ns=0.016429 hold_slack_ns=-0.001855 ...
   SIGNOFF FAIL enc_port (not signed off): 26 passed; failed: slack

The scan inputs that R5 missed now pass, and 26 checks pass: setup +16.4 ps at SS, clock-pin slew 55.6 ps, port skew
33.9 ps, static drop 0.52% and power 44.7 mW (power and drop are estimates on the SRAMs' typical views). Hold misses by 1.9 ps at FF on 7 paths from the broadcast input ports into the
template SRAM's write-data pins, which need 50 ps of hold. The flow's own timing read these paths at +8.3 ps or better:
the input delay counts from the clock arrival at the register nearest the mean, and sign-off's early arrival at that
register and its own extraction give about 10 ps less. The broadcast holds its value from three cycles before a strobe
until cfg_free rises, but the SDC keeps the hold check at the launch edge, so the miss stands as measured. The
next hold round needs margin on these port paths, or a second pass with the clock nets kept.

The scan shift check (``make scan-check-enc_port``) passes on this database: 8 chains of 900 flip-flops.
