# Belchen-ENC

Belchen-ENC is the VXLAN/Geneve encapsulation engine of a leaf switch's egress pipeline.
It prepends an outer Ethernet, IPv4, UDP and VXLAN or Geneve header, with its lengths, checksum and flow-hashed source port, to every frame that leaves the packet buffer for eight 200GbE MAC ports.
It is built in ASAP7 at 1.0625 GHz (941 ps) as eight copies of the hardened port partition `enc_port` under the top `belchen_enc`, each port moving one 32-byte beat per cycle with a fixed latency of 14 cycles.

![Placed enc_port partition](runs/enc_port_place.png)

*The placed partition: template macros in the west and east columns, option macros at their south ends, logic in the central channel (run P1).*

## Status

The design is **not signed off**. Figures below come from commit `ca905c5` and later runs named in the table; each run is recorded in `runs/`.

| target (requirements) | measured | run |
|---|---|---|
| core clock 941 ps at SS with OCV, partition placed | WNS +57.6 ps, TNS 0 (ideal clocks, SRAM timing an estimate) | P1 |
| line rate at least 200 Gb/s per port | 270.71 Gb/s (bench workload, depth 9) | bench, commit 9757ffc |
| latency at most 15 cycles | 12 at depth 9; 14 at the chosen depth 11 | bench |
| partition about 26,000 cells | 24,327 synthesised at depth 11 | S1 |
| top about 16,000 cells | 38,778 synthesised (cause in doc/spec.rst) | S1 |
| SLVT at most 25% of cells | 0.0% at placement | P1 |
| partition utilisation 48% | 48.3% at placement | P1 |
| channels at most 8 um | 7.83 um | top floorplan |
| outline about 5:1 | 4.29:1 (open) | top floorplan |
| static IR drop 3% (1% partition, 2% top) | not run yet | |
| ECO on the late kit | not started | |

Closed: specification, interface and review documents; RTL of both levels; reference model; testbench; constraints for both modes; synthesis; partition floorplan and placement; top floorplan and global placement.
Open: bench runs that fail (listed in `signoff/pending`), clock trees, routing, GDS and full sign-off at both levels, the outline ratio, IR drop, the late kit ECO and the hand-off views from routed databases.

## Building

The tools are those of this machine: `signoff` (the project's sign-off command), Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout and Python 3, with the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, `signoff run --only lock,design,bench` at both levels, `--early` at both levels, the flow through global placement of `enc_port` and the floorplan check |
| `make synth` | synthesis of both levels |
| `make place-enc_port` | partition floorplan, placement and scan |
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
