# Belchen-ENC

Belchen-ENC is the VXLAN/Geneve encapsulation engine of a leaf switch's egress pipeline.
It prepends an outer Ethernet, IPv4, UDP and VXLAN or Geneve header, with its lengths, checksum and flow-hashed source port, to every frame that leaves the packet buffer for eight 200GbE MAC ports.
It is built in ASAP7 at 1.0625 GHz (941 ps) as eight copies of the hardened port partition `enc_port` under the top `belchen_enc`, each port moving one 32-byte beat per cycle with a fixed latency of 14 cycles.

![Routed enc_port partition](runs/enc_port_routed.png)

*The routed partition (run R7): template macros in the west and east columns, option macros side by side above the south strip, logic in the central channel.*

## Status

The partition `enc_port` is **signed off**: `signoff run signoff/enc_port.toml` gives SIGNOFF PASS with 27 checks passed (run R7, flow of commit `a4c7012`), and its scan shift check passes on the same database.
The top `belchen_enc` is **not signed off** and has no routed database yet: run T1 placed it, built its clock tree and routed it globally without overflow for the first time (flow of `a4c7012`), and its detailed route was at 29 router violations after seven passes, still running, when this session ended.
The design as a whole is therefore not signed off.

**RTL freeze** is declared at commit `d357d34`, the last RTL change (one core reset synchroniser per port, review item S7).
The partition's outline is derived from its synthesised standard-cell area at that commit, 3,505.7 um2 (24,329 cells), times 1.20 for scan, tree and repair, plus 8,730.1 um2 of SRAMs, at 48%: a core of 133.5 x 202.0 um.
After freeze an RTL change needs a reason from a report, a review or a failing test, recorded in `runs/`.

Each figure names the run that gave it; the runs are recorded in `runs/` with their commits. The partition's figures come from run R7 (flow of `a4c7012`); the top's from run T1 (flow of `a4c7012`; its detail step's layer setting is in `fd92892`), or from TP7 (commit `9f5a0c5`) where T1 has none.
Figures that rest on the SRAMs' typical-only views (all timing, power and drop) are estimates.

| target (requirements) | measured | run |
|---|---|---|
| core clock 941 ps at SS with OCV, and hold at FF | partition: setup +15.0 ps at SS, hold +5.1 ps at FF (sign-off). Top, flow's figures after global route: setup -44.4 ps, hold -368.5 ps (7,518 endpoints; not yet repaired after the tree stage) | R7, T1 |
| line rate at least 200 Gb/s per port | 270.51 Gb/s | R7 (bench) |
| latency at most 15 cycles, 1:1 with the depth | 14 at `DELAY_DEPTH` 11 (depth + 3); the bench passes at every depth from 7 to 11 | R7 (bench), `make depths` at d357d34 |
| partition about 26,000 cells | 24,323 synthesised, 35,408 after scan, tree, repair and the hold stage | R7 |
| top about 16,000 cells | 38,864 synthesised (cause in doc/spec.rst), 58,118 after its tree and global route | T1 |
| SLVT at most 25% of cells | partition 0.1% (49 of 35,408 cells), top 1.1% (629 cells) after global route | R7, T1 |
| partition utilisation 48% | 45.7% at floorplan, 51.9% routed (cells and macros over core): missed | R5, R7 |
| channels at most 8 um | 7.78 um | TP7 (same floorplan in T1) |
| outline about 5:1, partitions in one row | 4.76:1 (1,171.9 x 246.2 um) | TP7 (same floorplan in T1) |
| layers: partition M1-M6, top M1-M7, M8-M9 power | partition routed on M2-M6, supply pins on M6 (routing check passes); top: global route on M2-M7 (M8 in range at no capacity), detailed route held to M2-M7 (no wire on M8 or M9), not finished | R7, T1 |
| static IR drop 3% per rail (1% partition, 2% top) | partition 0.51% (VDD), 0.44% (VSS); top not run | R7 |
| DRC and LVS | partition passes both; top not run | R7 |
| testbench, coverage, mutants | bench 15 of 15 items pass; lines and branches 100%; mutants 30/30 and 18/20 (partition, 2 survivors listed in the run's notes), 27/30 and 18/20 (top) | R7, bench run of d357d34 |
| ECO on the late kit | partition: one round on R7 (run E1) leaves setup -4.9 ps and hold -13.8 ps in the flow; top not run | E1 |

Closed: specification, interface, review and integration documents; RTL of both levels, frozen; reference model; testbench with coverage and mutants; constraints for both modes; synthesis; the partition through routing, repair, a hold ECO stage, fill, GDS and per-corner views, signed off (R7); the top's floorplan, seeded placement, clock tree and a global route without overflow; the own checks (scan shift at both levels, four-state reset, flat timing, targets) as scripts, run at the partition, and the late kit derivation.
Open (each with its figure in `signoff/pending`): the top's detailed route, repair, GDS and sign-off; hold at the top (packet-buffer inputs into the input slices, gated counter snapshots, scan inputs of the delayed broadcast registers); flat timing, the top's scan check and targets, which need the routed top; the partition's utilisation (51.9% against 48%); the late kit ECO at both levels; the top's hand-off views.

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
