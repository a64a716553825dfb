============
Late kit ECO
============

Belchen-ENC is signed off on the installed ASAP7 kit and takes the late kit release by ECO on each level's routed final database, the partition first, then the top.
RTL, outline, macros, pins and pin order stay; one ECO database of ``enc_port`` serves all eight placements.
The development and each run are recorded in ``runs/`` (E0 to E5 for the partition).

The late kit
============

``scripts/derive_late_kit.py`` derives the release from the installed platform into ``build/late_kit`` (``make late-kit``; nothing it writes is committed): the banned-cell list, the layer RC and extraction rules with the capacitance of M1 to M5 raised 12% and of M6 and M7 raised 8% (resistance unchanged), and the Liberty of each corner without the banned cells, which the ECO sign-off configurations give every ``[[corner]]``.
The script stops on a missing input, an unparsed line or a layer without capacitance.

It reads all 88 cell Liberty files of the kit (835 cells over every flavour and corner):

.. list-table::
   :header-rows: 1

   * - banned class
     - how it is found in the Liberty
     - cells
   * - fractional drive
     - the cell name less its flavour suffix (``L``, ``SL``, ``R``, ``SRAM``) ends in ``xp33`` or ``xp67``
     - 156: 39 in each of LVT, SLVT, RVT and SRAM (120 xp33, 36 xp67)
   * - SLVT with more than four inputs
     - an ``_SL`` cell whose input pins (clock included, each member of a bus, no ``pg_pin``) number five or more, the same at every corner
     - 39: 21 with five inputs, 4 with six, 6 with seven, 4 with eight, 4 with nine (17 more are listed as fractional drive)

The frozen flow's dont-use list already bans 189 of the 195; the other six are SLVT multi-bit flip-flops whose Liberty the flow never reads.
So the frozen design holds no banned cell, and what the ECO repairs is the late capacitance.

How the ECO applies it
======================

``flow/enc_port/eco.tcl`` and ``flow/belchen_enc/eco.tcl`` extract the frozen wiring with the late rules in a session of their own, time it with the late RC and the banned cells set dont-use, swap any banned instance to the same function at the next full drive, repair clock slew, slew, capacitance, setup and hold in one round that legalises only new and changed cells, route every signal net again with the clock wires kept, and stop if a banned instance is left.
The top reads the partition's ECO views, written one corner a session from the partition's ECO database.
``make banned-check`` counts banned instances in both ECO databases (fill and taps included) and fails on any, or when it cannot read its inputs; ``make banned-check-test`` sees it fail on small blocks that hold an xp33 cell or a five-input SLVT cell, and runs in CI.

What the ECO changed
====================

Partition: run E5 on R9b (``runs/enc_port_eco4.rst``), ``signoff run signoff/enc_port.eco.toml``: SIGNOFF PASS.
Top: not run, since the frozen top is not signed off.
Timing, power and drop rest on the SRAMs' typical-only views, so they are estimates.

.. list-table::
   :header-rows: 1

   * - figure
     - ``enc_port`` frozen (R9b)
     - ``enc_port`` ECO (E5)
     - ``belchen_enc`` ECO
   * - cells swapped: fractional drive, SLVT over four inputs
     - 
     - 0, 0
     - not run
   * - cells added, resized, moved, removed
     - 
     - 34 (30 slew, 4 hold), 4, 4, 0
     - not run
   * - nets rerouted
     - 
     - 20,353 (every signal net; clock wires kept)
     - not run
   * - cells, cell area
     - 31,828, 4,916.3 um2
     - 31,862, 4,920.2 um2 (+3.9 um2, same outline)
     - not run
   * - setup slack at SS
     - +11.7 ps
     - +14.3 ps (-14.1 ps before the round)
     - not run
   * - hold slack at FF
     - +3.3 ps
     - +8.4 ps
     - not run
   * - clock slew at TT (limit 60 ps)
     - 50.6 ps
     - 59.3 ps
     - not run
   * - power at SS
     - 44.13 mW
     - 44.36 mW
     - not run
   * - static IR drop
     - 0.57%
     - 0.57%
     - not run
   * - banned instances
     - 0
     - 0 of 519,741
     - not built

The late capacitance cost the partition 25.8 ps of setup at SS before the round, which slew repair and four upsized cells mended; the upsizing took 3.9 um2 inside the same outline.
