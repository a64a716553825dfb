# Belchen-ENC

Belchen-ENC is the VXLAN/Geneve encapsulation engine of a leaf switch's egress pipeline.
It prepends an outer Ethernet, IPv4, UDP and VXLAN or Geneve header, with its lengths, checksum and flow-hashed source port, to every frame that leaves the packet buffer for eight 200GbE MAC ports.
It is built in ASAP7 at 1.0625 GHz (941 ps) as eight copies of the hardened port partition `enc_port` under the top `belchen_enc`, each port moving one 32-byte beat per cycle with a fixed latency of 14 cycles.

![Routed belchen_enc top](runs/belchen_enc_routed.png)

*The routed top (run T1): the eight `enc_port` partitions in one row, the north strip with the ring node, writer and counters above them, the south strip with the port slices below, the west column at the left. Drawn from the final DEF by `make picture-routed-belchen_enc`.*

## Status

The partition `enc_port` is **signed off** on the installed kit: `signoff run signoff/enc_port.toml` gives SIGNOFF PASS with 27 checks passed (run R7, flow of commit `a4c7012`), and its scan shift check passes on the same database.
The top `belchen_enc` is **not signed off**. Run T1 took it through placement, clock tree, global and detailed route (0 violations; flow of `a4c7012`), then fill and GDS (flow of `0824574`); its whole sign-off run (`signoff run signoff/belchen_enc.toml --record`) ends SIGNOFF FAIL: six checks fail (equivalence and RTL comparison at the first partition's scan inputs and the input slices' ready registers, IR drop, slack, port skew, slew), every other check passes, and 18 of them are marked failed only because their pending rows, written before the run, covered nothing; those rows are removed.
Flat timing of the top with its eight partitions fails (setup -177.0 ps at SS, hold -278.5 ps); the top's scan shift check passes (9 chains, 72,359 flip-flops).
The late kit ECO of the partition (runs E2 and E3) meets setup (+5.2 ps) but its sign-off fails on hold at two scan inputs (-14.6 ps at FF); the top's ECO has not run.
The design as a whole is therefore not signed off.

**RTL freeze** is declared at commit `d357d34`, the last RTL change (one core reset synchroniser per port, review item S7).
The partition's outline is derived from its synthesised standard-cell area at that commit, 3,505.7 um2 (24,329 cells), times 1.20 for scan, tree and repair, plus 8,730.1 um2 of SRAMs, at 48%: a core of 133.5 x 202.0 um.
After freeze an RTL change needs a reason from a report, a review or a failing test, recorded in `runs/`.

Each figure names the run that gave it; the runs are recorded in `runs/` with their commits. The partition's figures come from run R7 (flow of `a4c7012`); the top's from run T1 (flow of `a4c7012` to its detailed route, finish and GDS with the flow of `0824574`); the own checks (flat timing, scan shift, targets) ran on T1's and R7's final databases with the scripts of `0824574`.
Figures that rest on the SRAMs' typical-only views (all timing, power and drop) are estimates.

| target (requirements) | measured | run |
|---|---|---|
| core clock 941 ps at SS with OCV, and hold at FF | partition: setup +15.0 ps at SS, hold +5.1 ps at FF (sign-off). Top (sign-off): setup -172.5 ps at SS (56 endpoints); hold -263.2 ps at SS and -190.7 ps at FF in func (5,118 and 7,624 endpoints), -347.0 ps in shift; flat timing: setup -177.0 ps, hold -278.5 ps | R7, T1 |
| line rate at least 200 Gb/s per port | 270.51 Gb/s | R7 (bench) |
| latency at most 15 cycles, 1:1 with the depth | 14 at `DELAY_DEPTH` 11 (depth + 3); the bench passes at every depth from 7 to 11 | R7 (bench), `make depths` at d357d34 |
| partition about 26,000 cells | 24,323 synthesised, 35,408 after scan, tree, repair and the hold stage | R7 |
| top about 16,000 cells | 38,864 synthesised (cause in doc/spec.rst), 58,118 routed | T1 |
| SLVT at most 25% of cells | partition 0.1% (of 35,408 cells), top 1.1% (of 58,118 cells) (`make targets`) | R7, T1 |
| partition utilisation 48% | 45.7% at floorplan, 51.6% routed (cells 5,182.0 and macros 8,730.1 um2 over a core of 26,959.2 um2, `make targets`): missed | R5, R7 |
| channels at most 8 um | 7.78 um (`make targets`) | T1 |
| outline about 5:1, partitions in one row | 4.76:1 (1,171.9 x 246.2 um), 8 partitions in a row (`make targets`) | T1 |
| layers: partition M1-M6, top M1-M7, M8-M9 power | partition routed on M2-M6, supply pins on M6; top routed on M2-M7 (no signal wire on M8 or M9), supply straps on M8 and M9; the routing check passes at both levels | R7, T1 |
| static IR drop 3% per rail (1% partition, 2% top) | partition 0.51% (VDD), 0.44% (VSS); top 11.39% (VDD, inside partition 3) and 10.60% (VSS): missed | R7, T1 |
| power | partition 44.76 mW; top 400.36 mW, of which 358.04 mW in the eight partitions | R7, T1 |
| DRC and LVS | both pass at both levels | R7, T1 |
| clock slew 60 ps at TT | partition 55.2 ps; top 56.8 ps | R7, T1 |
| skew at the port registers (47.05 ps for clk) | partition 34.3 ps; top 147.9 ps for clk, 359.3 ps for ring_clk (250 ps): missed | R7, T1 |
| testbench, coverage, mutants | bench 15 of 15 items pass (16 of 16 at the top); lines and branches 100%; mutants 30/30 and 18/20 (partition, 2 survivors listed in the run's notes), 27/30 and 18/20 (top) | R7, T1, bench run of d357d34 |
| ECO on the late kit | partition: E2 and E3 meet setup (+6.7 and +5.2 ps) and every check but hold at two scan inputs (-14.4 and -14.6 ps at FF, SIGNOFF FAIL); top not run | E2, E3 |

Closed: specification, interface, review and integration documents; RTL of both levels, frozen; reference model; testbench with coverage and mutants; constraints for both modes; synthesis; the partition through routing, repair, a hold ECO stage, fill, GDS and per-corner views, signed off (R7); the top's floorplan, seeded placement, clock tree, global and detailed route, fill and GDS (T1), with its whole sign-off run recorded; the own checks: scan shift (passes at both levels) and targets on the final databases, flat timing on the top's final netlist and SPEF with the partitions', and the four-state reset check (passes on the RTL and the synthesised netlists).
Open (each with its figure in `signoff/pending`): the top's timing (setup on long buffered wires, hold at the ports' capture registers, the scan inputs of the writer's delayed broadcast registers and the ring's unbalanced tree), its port skew, slew and IR drop, the comparison of its netlist with the RTL at the first partition's scan inputs and at the input slices' ready registers, and its routed repair stage; the partition's utilisation (51.6% against 48%); the late kit ECO at both levels; the top's hand-off views.

## Building

The tools are those of this machine: `signoff` (the project's sign-off command), Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout and Python 3, with the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, `signoff run --only lock,design,bench,coverage,mutants` at both levels, `--early` at both levels, the flow through global placement of `enc_port` and the floorplan check |
| `make synth` | synthesis of both levels |
| `make place-enc_port` | partition floorplan, placement and scan |
| `make back_end-enc_port` | partition clock tree, routing, repair round, hold ECO stage, fill, GDS and per-corner views |
| `make back_end-belchen_enc` | the top's clock tree, global and detailed route, fill and GDS (its routed repair stage, `make repair-belchen_enc`, is out of the chain) |
| `make picture-routed-enc_port`, `make picture-routed-belchen_enc` | the routed pictures in `runs/`, drawn from each level's final DEF |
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
