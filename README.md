# Belchen-ENC

Belchen-ENC is the VXLAN/Geneve encapsulation engine of a leaf switch's egress pipeline.
It prepends an outer Ethernet, IPv4, UDP and VXLAN or Geneve header, with its lengths, checksum and flow-hashed source port, to every frame that leaves the packet buffer for eight 200GbE MAC ports.
It is built in ASAP7 at 1.0625 GHz (941 ps) as eight copies of the hardened port partition `enc_port` under the top `belchen_enc`, each port moving one 32-byte beat per cycle with a fixed latency of 14 cycles.

![Routed enc_port partition](runs/enc_port_routed.png)

*The routed partition (run R6): template macros in the west and east columns, option macros side by side above the south strip, logic in the central channel.*

## Status

The design is **not signed off** at either level.
The partition passes 26 of the sign-off command's checks and misses only hold at FF, by 1.9 ps on 7 paths from the configuration broadcast ports into a template SRAM's write-data pins (run R6).
The top is placed with its clock tree but not routed. Seeded placement and a taller north strip removed the horizontal overflow, and giving global routing M8 at no capacity gave it M7 over the partitions for the nets between the strips (runs TP1 to TP7); no detailed route has run yet.

**RTL freeze** is declared at commit `d357d34`, the last RTL change (one core reset synchroniser per port, review item S7).
The partition's outline is derived from its synthesised standard-cell area at that commit, 3,505.7 um2 (24,329 cells), times 1.20 for scan, tree and repair, plus 8,730.1 um2 of SRAMs, at 48%: a core of 133.5 x 202.0 um.
After freeze an RTL change needs a reason from a report, a review or a failing test, recorded in `runs/`.

Each figure names the run that gave it; the runs are recorded in `runs/` with their commits. The partition figures come from run R6, built and signed off with the flow of commit `22d594d` (its hold stage was run before that commit and committed unchanged); the top's come from run TP7 at commit `9f5a0c5`, and its global-route findings from the probes recorded at `ff631d8`.
Figures that rest on the SRAMs' typical-only views (all timing, power and drop) are estimates.

| target (requirements) | measured | run |
|---|---|---|
| core clock 941 ps at SS with OCV, and hold at FF | partition: setup +16.4 ps at SS; hold -1.9 ps at FF on 7 SRAM write-data inputs, met at TT and SS. Top: -51.6 ps setup and -195.0 ps hold after its clock tree, before hold repair | R6, TP7 |
| line rate at least 200 Gb/s per port | 270.51 Gb/s | R5 (bench) |
| latency at most 15 cycles, 1:1 with the depth | 14 at `DELAY_DEPTH` 11 (depth + 3); the bench passes at every depth from 7 to 11 | R5 (bench), `make depths` at d357d34 |
| partition about 26,000 cells | 24,323 synthesised, 34,822 placed after scan, tree and repair | R6 |
| top about 16,000 cells | 38,864 synthesised (cause in doc/spec.rst), 59,111 placed after its tree | TP7 |
| SLVT at most 25% of cells | partition 1.1% (368 of 33,068 cells, R3), top 0.3% after its tree | R3, TP7 |
| partition utilisation 48% | 45.7% at floorplan, 51.7% routed (cells and macros over core) | R5, R6 |
| channels at most 8 um | 7.78 um | TP7 |
| outline about 5:1, partitions in one row | 4.76:1 (1,171.9 x 246.2 um) | TP7 |
| layers: partition M1-M6, top M1-M7, M8-M9 power | partition routed on M2-M6, supply pins on M6 (routing check passes); top not routed | R6 |
| static IR drop 3% per rail (1% partition, 2% top) | partition 0.52%; top not run | R6 |
| DRC and LVS | partition passes both; top not run | R6 |
| testbench, coverage, mutants | 12 runs pass; lines and branches 100%; mutants 30/30 and 18/20 (partition), 27/30 and 18/20 (top) | R5, bench run of d357d34 |
| ECO on the late kit | late kit derived by script; ECO scripts written, not yet run on a final database | |

Closed: specification, interface, review and integration documents; RTL of both levels, frozen; reference model; testbench with coverage and mutants; constraints for both modes; synthesis; the partition through routing, repair, a hold ECO stage, fill, GDS and per-corner views, with a whole sign-off run; the top's floorplan, seeded placement and clock tree; the own checks (scan shift at both levels, four-state reset, flat timing, targets) and the late kit derivation.
Open (each with its figure in `signoff/pending`): the partition's 7 hold misses at FF; the top's routing, GDS and sign-off; flat timing and the top's targets, which need the routed top; the late kit ECO; the top's hand-off views.

## Building

The tools are those of this machine: `signoff` (the project's sign-off command), Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout and Python 3, with the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, `signoff run --only lock,design,bench,coverage,mutants` at both levels, `--early` at both levels, the flow through global placement of `enc_port` and the floorplan check |
| `make synth` | synthesis of both levels |
| `make place-enc_port` | partition floorplan, placement and scan |
| `make back_end-enc_port` | partition clock tree, routing, repair round, hold ECO stage, fill, GDS and per-corner views |
| `make back_end-belchen_enc` | the same for the top |
| `make eco-enc_port`, `make eco-belchen_enc` | the late kit ECO on each level's final database |
| `make signoff` | every level from a clean checkout, ECOs included, then `signoff` and the own checks |
| `make depths` | the bench at every delay depth from 7 to 11 |
| `make xcheck`, `make scan-check` | four-state reset check and scan shift check at both levels |
| `make flat-timing`, `make targets` | flat timing of the top with its eight partitions, and the targets that `signoff` does not measure |

`build/` may be a link to a cache folder; every stage is redone when the content of its inputs changes.

## Documents

- `doc/spec.rst`: the specification, with floorplan, clocking and budgets.
- `doc/interface.rst`: ports, ring messages, registers and the outcome of requests that meet.
- `doc/integration.rst`: views, pin order, clocks, test and power for integration.
- `doc/design_review.rst`: the review findings and what covers each.
- `doc/eco.rst`: the late kit and how the ECO applies it.
- `runs/runs.rst`: the table of runs and their records.
