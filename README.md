# Belchen-ENC

Belchen-ENC is the VXLAN/Geneve encapsulation engine of a leaf switch's egress pipeline.
It prepends an outer Ethernet, IPv4, UDP and VXLAN or Geneve header, with its lengths, checksum and flow-hashed source port, to every frame that leaves the packet buffer for eight 200GbE MAC ports.
It is built in ASAP7 at 1.0625 GHz (941 ps) as eight copies of the hardened port partition `enc_port` under the top `belchen_enc`, each port moving one 32-byte beat per cycle with a fixed latency of 14 cycles.

![Placed enc_port partition](runs/enc_port_place.png)

*The placed partition on the current floorplan: template macros in the west and east columns, option macros side by side above the south strip, logic in the central channel (run P2).*

## Status

The design is **not signed off** at either level. RTL freeze is not declared.
The figures come from the runs named in the table, each recorded in `runs/` with its commit; the table itself was written at commit `bb8bc73`.
Figures that rest on the SRAMs' typical-only views (all timing, power and drop) are estimates.

| target (requirements) | measured | run |
|---|---|---|
| core clock 941 ps at SS with OCV, and hold at FF | partition routed on the current floorplan: setup +11.8 ps, hold -5.6 ps at 12 SRAM write-data pins (FF) in sign-off; top not met (-273.7 ps after its clock tree) | R2, TC4 |
| line rate at least 200 Gb/s per port | 270.51 Gb/s | B1 |
| latency at most 15 cycles, 1:1 with the depth | 14 at `DELAY_DEPTH` 11 (depth + 3) | B1 |
| partition about 26,000 cells | 24,327 synthesised at depth 11 | S1 |
| top about 16,000 cells | 38,778 synthesised (cause in doc/spec.rst) | S1 |
| SLVT at most 25% of cells | partition 0.0%, top 1.1% at placement | P2, T4 |
| partition utilisation 48% | 48.1% at placement | P2 |
| channels at most 8 um | 7.78 um | P2 |
| outline about 5:1, partitions in one row | 5.05:1 (1,171.9 x 232.2 um floorplan) | P2 |
| layers: partition M1-M6, top M1-M7, M8-M9 power | partition routed on M1-M6 with supply pins on M6 (routing check passes); top not routed | R2 |
| static IR drop 1% in the partition, 2% at the top | partition 0.50%; top not run | R1 |
| DRC and LVS | partition clean on the first floorplan (R1); not run on R2 or the top | R1 |
| testbench, coverage, mutants | 12 runs pass; coverage passes; mutants 27/30 and 18/20 (top), 30/30 and 18/20 (partition) | B1 |
| ECO on the late kit | not started | |

Closed: specification, interface, review and integration documents; RTL of both levels; reference model; testbench with coverage and mutants; constraints for both modes; synthesis; partition floorplan, placement, clock tree and routing with sign-off runs on both floorplans; top floorplan, placement and clock tree.
Open (each with its figure in `signoff/pending`): the partition's hold, slew and clock-slew misses after routing, which need a repair round on the routed database; the top's clock-gate balance, global route congestion, routing and sign-off; flat timing; the late kit ECO; the hand-off views from final databases.

## Building

The tools are those of this machine: `signoff` (the project's sign-off command), Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout and Python 3, with the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, `signoff run --only lock,design,bench` at both levels, `--early` at both levels, the flow through global placement of `enc_port` and the floorplan check |
| `make synth` | synthesis of both levels |
| `make place-enc_port` | partition floorplan, placement and scan |
| `make back_end-enc_port` | partition clock tree, routing, GDS and views |
| `make back_end-belchen_enc` | the same for the top |
| `make signoff` | every level from a clean checkout, then `signoff` and the own checks |
| `make depths` | the bench at every delay depth from 7 to 11 |
| `make xcheck`, `make scan-check` | four-state reset check and scan shift check |

`build/` may be a link to a cache folder; every stage is redone when the content of its inputs changes.

## Documents

- `doc/spec.rst`: the specification, with floorplan, clocking and budgets.
- `doc/interface.rst`: ports, ring messages, registers and the outcome of requests that meet.
- `doc/integration.rst`: views, pin order, clocks, test and power for integration.
- `doc/design_review.rst`: the review findings and what covers each.
- `runs/runs.rst`: the table of runs and their records.
