=================================================================
E0: the partition's ECO developed on R2, and its first three runs
=================================================================

This record holds the development of the late kit ECO of ``enc_port`` before run E4, moved here from the ECO document when that became a one-page account of the ECO's result (``doc/eco.rst``).
Each run's own record is ``enc_port_eco1.rst`` (E1), ``enc_port_eco2.rst`` (E2, E3), ``enc_port_eco3.rst`` (E4) and ``enc_port_eco4.rst`` (E5).

Trial on R2
===========

The partition's ECO was developed on the routed partition of run R2 (its ``6_final.odb``, routed before the flow had a repair round), copied to ``build/eco_trial`` and run with ``BUILD_DIR=build/eco_trial NUM_THREADS=3``.
Figures are at SS for setup and over SS and FF for hold, from the flow's own reports, with the SRAMs' typical-only views, so they are estimates.

.. list-table::
   :header-rows: 1

   * - figure
     - frozen wiring, kit rules
     - frozen wiring, late rules
     - after the ECO round
   * - setup WNS / TNS (ps)
     - +11.8 / 0
     - -14.3 / -40.4
     - +15.6 / 0, repair's own estimate before routing
   * - hold WNS (ps)
     - -10.1
     - -9.9
     - +8.0, repair's own estimate before routing
   * - worst clock slew at SS (ps)
     - 70.9
     - 77.5
     - not run (needs the final extraction)
   * - pins over the slew limit at SS
     - 19
     - 67 (and one over capacitance)
     - not run (31 nets were buffered)
   * - banned instances
     - 0
     - 0
     - none to swap (the stage's final count was not reached)
   * - standard cells (no fill)
     - 33,047
     - 33,047
     - about 33,530 (26 slew and 456 hold buffers added)

The late capacitance costs about 26 ps on the worst setup path (``frame_len[3]`` to the key register ``u_key.g_key[4].key_bits[32]``), which runs through several long nets of fanout 8 to 32.
The repair round resized four cells (three of them to SLVT) to bring setup to +15.6 ps before routing, buffered 31 nets for slew, upsized or split 10 clock drivers over 55 ps, and inserted 456 hold buffers, most at the SRAM write-data pins.
It changed 499 cells and 972 nets, and the legaliser moved no cell further than 12 um.

The first attempt extracted the frozen wiring in the same session as the repair.
Extraction drops the router's patches from the wires it reads, and the incremental detailed route then found 847,205 violations at 60% of its first pass and grew past 18 GB, so it was stopped.
With the extraction in a session of its own the same pass ended with 3,039 violations.

The incremental detailed route then took about 33 minutes a pass on three threads, with 3,039 violations after its first pass and 1,228 after its second.
Midway through the third pass it stopped on two pins without access points:

.. code-block:: text

   [ERROR DRT-1231] Pin u_delay.g_stage\[7\].g_group\[0\].data\[53\]$_DFF_P_/SE does not have access point
   [ERROR DRT-1231] Pin u_delay.g_stage\[8\].g_group\[1\].data\[29\]$_DFF_P_/D does not have access point
   detailed_route stopped: DRT-1231

The retry in ``detailed_route_retried`` of that time looked for net names in the message, which names pins, so it destroyed no wire and began the route again from its first pass.
The run was stopped there, 90 minutes in.
The round therefore has no routed result, and fill, the outputs and the stage's final timing were not reached.
The routed repair round has since been changed to keep a site clear beside each new or resized cell and to destroy the wires of the nets on such pins before it routes again.
The partition's ECO has since taken a round of its own that keeps the clock wires and routes every signal net again (E2 onwards).

The ECO views were tried on the trial's frozen database standing in for ``7_eco.odb``, at SS only. The step ran clean, and its timing view carries the late parasitics.

Runs on R7
==========

The ECO then ran on R7's routed partition (records ``runs/enc_port_eco1.rst`` and ``runs/enc_port_eco2.rst``); figures from the flow's reports and from ``signoff run signoff/enc_port.eco.toml``, estimates on the SRAMs' typical views:

.. list-table::
   :header-rows: 1

   * - run
     - round
     - setup WNS (ps)
     - hold WNS (ps)
     - sign-off
   * - E1
     - ``repair_routed``, full reroute with the clock nets
     - -4.9 (flow)
     - -13.8 (flow)
     - failed on slack and on the missing record
   * - E2
     - clock wires kept, clock slew at 55 ps (three clock drivers resized)
     - +6.7
     - -14.4 at FF, two scan inputs
     - SIGNOFF FAIL, slack only
   * - E3
     - clock wires kept, clock slew at 62 ps (no clock net changed)
     - +5.2
     - -14.6 at FF, the same two scan inputs
     - SIGNOFF FAIL, slack only

None of the three uses a banned cell. In E3 the first miss sits on a flip-flop output net whose load fell from 20.6 fF to 2.0 fF, making its path 31 ps faster, with the clock arrivals unchanged. A session that repeats the round's start on R7 (late rules, SPEF read back, scan enable freed) traces the cause: after ``repair_design``, ``u_options.g_staging[2].staging[48]/SI`` reads +24.2 ps of hold at FF, since the buffered net ``_01206_`` keeps its frozen annotation, and -12.2 ps once the resizer estimates the nets it changes (``est::set_parasitics_src placement``), against -14.6 ps in E3's sign-off. The ECO stages now set that source after reading the SPEF, so the round's hold repair sees such nets; the ECO on R8 is the first round to run with it.
