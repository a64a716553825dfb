==========================================================
E2: the partition's late kit ECO with the clock wires kept
==========================================================

E1 (``enc_port_eco1.rst``) met setup and hold in its own timing, but ``repair_routed``'s full reroute moved the clock
wires, and the new extraction read setup -4.9 ps and hold -13.8 ps. E2 replaces that call in ``flow/enc_port/eco.tcl``
by ``eco_round_keep_clocks`` (``flow/lib/eco_round.tcl``): clock slew, electrical repair, setup and hold, then every
signal wire routed again from the updated guides while a clock net keeps its wires unless its pins changed. The
session also times the data inputs' earliest arrival 12 ps sooner, as the hold stage ``5_3_hold`` does (the SDC's
budgets are restored before the database is written). ``make eco-enc_port BACK_END_NUM_THREADS=6`` on R7's
``6_final.odb``:

.. code-block:: text

   stage 7_eco_initial setup WNS -9.7 ps TNS -158.1 ps hold WNS 7.7 ps
   worst clock slew 61.6 ps at u_aligner.frame\[2\]$_DFF_P_/CLK
   stage 7_eco_allowance setup WNS -9.7 ps TNS -158.1 ps hold WNS -3.1 ps
   late kit: 0 banned instances swapped
   clock slew: 4 drivers over 55 ps, 3 changed
   [INFO RSZ-0038] Inserted 53 buffers in 55 nets.
   [INFO RSZ-0094] Found 81 endpoints with setup violations.
   [INFO RSZ-0046] Found 16 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 19 hold buffers.
   ECO round: 86 cells changed, 6 clock nets touched; 35527 nets lose their wires, 1394 clock nets keep them
   [INFO DRT-0199]   Number of violations = 13753.     (then 1828, 1519, 86, 11, 8, 8, 0)
   [INFO DRT-0267] cpu time = 08:47:31, elapsed time = 01:35:58
   stage 7_eco setup WNS 6.7 ps TNS 0.0 ps hold WNS -14.4 ps
   worst clock slew 60.6 ps at clock_split5043/A

Sign-off (``signoff run signoff/enc_port.eco.toml --record``, the ECO's own configuration on the late kit's
extraction rules):

.. code-block:: text

   FAIL  slack        30 of 36 items passed, 130 s
           fail hold/func/FF: -0.01435 ns (at least 0), u_header.g_final[15].bits[41]$_DFF_P_/QN to u_options.g_staging[2].staging[48]$_DFF_P_/SI; 2 of 15659 endpoints miss, by 0.02428 ns in all
   PASS  clocks       10 of 10 items passed, 373 s
           slew/func/TT: 55.396 ps (at most 60), u_hash.crc[7]$_DFF_P_/CLK; 0 of 7200 pins over
   PASS  frozen       5 of 5 items passed, 186 s
   PASS  lvs          7 of 7 items passed, 280 s
   PASS  drc          3 of 3 items passed, 670 s
   SIGNOFF FAIL enc_port.eco (not signed off): 27 passed; failed: slack; not applicable: antenna, rebuilt, levels, goals, faults, record

Setup now passes (+6.7 ps) and only two scan inputs miss hold, in every mode and corner (-14.4 ps at FF, -9.7 ps at TT,
-4.2 ps at SS): ``u_options.g_staging[2].staging[48]/SI`` and ``u_aligner.g_data[3].residual_bits[8]/SI``, each fed
directly by the flip-flop before it in its chain. The capture clock of the first arrives 41 ps after its launch clock
(170.1 ps and 211.5 ps at FF). The round's clock slew step resized three clock drivers; their six nets were therefore
routed again, and the hold repair, which ran before that route, timed those nets from their old wires.

Diagnosis and next run (E3): the clock slew step takes 62 ps at SS in the ECO round, so that no clock driver and no
clock wire changes. The late kit leaves the worst clock pin at 61.6 ps at SS before the round; sign-off's limit is
60 ps at TT, and the step from the flow's SS figure to sign-off's TT figure was 58.8 to 55.2 ps in R7 and 60.6 to
55.4 ps here.

E3: the clock slew step left out
================================

``make eco-enc_port BACK_END_NUM_THREADS=6`` with the ECO's clock slew step at 62 ps (commit ``57b0546``):

.. code-block:: text

   clock slew: 0 drivers over 62 ps, 0 changed
   [INFO RSZ-0038] Inserted 53 buffers in 55 nets.
   [INFO RSZ-0046] Found 19 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 22 hold buffers.
   ECO round: 86 cells changed, 0 clock nets touched; 35521 nets lose their wires, 1400 clock nets keep them
   stage 7_eco setup WNS 5.2 ps TNS 0.0 ps hold WNS -14.6 ps
   hold endpoints by pin: SI 2

No clock net changed, and the same two scan inputs miss by the same amounts, so the clock drivers were not the
cause. A probe timed the first path on R7's database with the late extraction (before) and on E3's (after), at FF:

.. code-block:: text

   before:  20.6 fF  111.4 ps  61.8 ps  232.3 v u_header.g_final[15].bits[41]$_DFF_P_/QN   slack 24.8 (MET)
   after:    2.0 fF   18.1 ps  30.8 ps  201.2 v u_header.g_final[15].bits[41]$_DFF_P_/QN   slack -14.6 (VIOLATED)

The clock arrivals are the same (170.5 and 210.7 ps before, 170.4 and 212.6 ps after); the flip-flop's output net
lost 18.6 fF of load. The reading, inferred from these figures and not traced inside the round's session: the
round's electrical repair buffered that net for slew (53 buffers in 55 nets) and left the scan input on the
driver's side; the net kept its name and its annotation from the old extraction, so the hold repair timed it at
20.6 fF and saw it met, while after the route the scan input hangs on a net of 2 fF and its path is 31 ps faster. The same holds for
``u_aligner.g_data[3].residual_bits[8]/SI`` (29.2 ps before).

Not closed. The next round (not run) must time the nets that electrical and setup repair changed from their new
loads before its hold repair, or repair hold once more on the routed result in a session of its own, as the hold
stage ``5_3_hold`` does for the frozen flow.
