# Belchen-ENC

Belchen-ENC is the VXLAN/Geneve encapsulation engine of a leaf switch's egress pipeline.
It prepends an outer Ethernet, IPv4, UDP and VXLAN or Geneve header, with its lengths, checksum and flow-hashed source port, to every frame that leaves the packet buffer for eight 200GbE MAC ports.
It is built in ASAP7 at 1.0625 GHz (941 ps) as eight copies of the hardened port partition `enc_port` under the top `belchen_enc`, each port moving one 32-byte beat per cycle with a fixed latency of 14 cycles.

![Routed belchen_enc top](runs/belchen_enc_routed.png)

*The routed top (run T7, of the RTL before `b3751ba`): the eight `enc_port` partitions in one row, the north strip with the ring node, writer and counters above them, the south strip with the port slices below, the west column at the left. Drawn from the final DEF by `make picture-routed-belchen_enc`.*

## Status

The partition `enc_port` is **signed off**: run R10 (`runs/enc_port_route6.rst`, flow of `a495363`) gives SIGNOFF PASS with 29 checks (`signoff run signoff/enc_port.toml`; setup +11.7 ps at SS, hold +3.3 ps at FF, 47.4% utilisation), and the scan shift check passes on it. R10 repeats every stage figure of R9b, the run it was built again from, and so does R11 (`runs/enc_port_route7.rst`), built from the committed files on a later machine, through its views; R12 (`runs/enc_port_route8.rst`), to its last repair stage, and R13 (`runs/enc_port_route9.rst`), through its views, built the same way on the machines after it, repeat every figure of the stages they reached. R10's sign-off stands for them.
The partition's late kit ECO is signed off on R9b: E5 (`runs/enc_port_eco4.rst`) gives SIGNOFF PASS with 30 checks (`signoff run signoff/enc_port.eco.toml`; setup +14.3 ps, hold +8.4 ps, 34 cells and 3.9 um2 added, no banned instance).

The top `belchen_enc` is **not signed off**, and no layout of its current RTL has finished.
Commit `b3751ba` mends two faults at the ring node's crossings with the core domain: a commit or snapshot that a core reset ends now sets `refused`, and a counter read never samples snapshot registers that can change under it (failing cases and bench tests in `runs/rtl_ring_crossings.rst`; the partition's netlist is unchanged by it).
The last finished top layout is **T7** (`runs/belchen_enc_route9.rst`, flow of `a1f5104`), of the RTL before `b3751ba`: its GDS, its netlist and the top's half of the frozen hand-off set gathered from it carry both faults, and none of them is to be handed over. On its last repair stage T7 also misses setup by 3.7 ps at SS on one endpoint inside `u_counters3` and the slew limit on two pins (326.6 and 326.4 ps against 320 ps) (`signoff run --only slack,electrical,clocks`). The top's last whole sign-off run is T6's (`runs/belchen_enc_route8.rst`, the RTL before `b3751ba`): SIGNOFF FAIL with slack and electrical open, every layout, function, structure and clock check passing.
The first layout of the current RTL, T10 (`runs/belchen_enc_route12.rst`, flow of `fc6480b`), reached the fifth pass of its detailed route (at global route, on estimates, setup +4.9 ps with no negative slack, hold -67.5 ps at SS on one scan hop, no overflow; the sign-off's crossings check passes on its placed netlist, 9 of 9 items) before the machine was replaced and its build folder with it. The next layout of the same RTL and flow, T11, needs the partition's views first, and has not started: R12 (`runs/enc_port_route8.rst`) built the partition again through its hold stage with every figure equal to R10's, and ended in its last repair stage when the machine was replaced again; R13 (`runs/enc_port_route9.rst`, flow of `34be3f3`) built it again from the committed files through its views in 7 h 09 min, with every figure equal to R10's, too late in the session for T11's floorplan; its views are in the build folder only.
On this machine the top's layout cannot finish inside one working session, which ends every run at eight hours, and the build folder has not been kept from one session to the next across the last two replacements of the machine. In sequence it needs about 30 hours of the machine, an estimate from the runs named: the partition's back end about 7 hours (R13: 7 h 09 min), the top's floorplan to global route 2 hours (T10), its detailed route about 7 hours (T10), its routed repair stage and last repair stage, each of which routes every signal net again (3 h 35 min and 4 h 13 min in T6 and T7 on an earlier machine, on which T9's route passes were 1.3 to 1.7 times as fast as T10's here), then the finish, the views and the whole sign-off run (1 h 37 min in T6). The top's detailed route and routed rounds therefore keep the database before the router and after each of its passes in a resume folder beside the stage's database (`flow/belchen_enc/resume.tcl`, shown on the platform's gcd example by `make resume-test`), and a stopped stage run again with the same inputs goes on from the newest of them; this helps only where the build folder is kept.

The shift mode's one timing exception inside a clock, a hold false path on the ring node's bus into the writer, has its proof in `make shift-d-proof` (review row C17).
The top's late kit ECO has not run; its round takes the routed repair stage's form, with banned cells swapped ahead of the sink clock slew step (`flow/belchen_enc/eco.tcl`).
Scripts kept in the tree outside the flow and CI, as the trials that ran them left them: the ECO route of the changed nets alone against held special wiring (`flow/lib/eco_route.tcl`, `eco_route_scratch.tcl`, `eco_route_load.tcl`, `scripts/def_splice.py`; run at `559a4b4`, record `runs/belchen_enc_route5.rst`), and the incremental repair round that opens only the changed nets (`flow/trial/incremental_fix.tcl`, `flow/trial/incremental_route.tcl`, `flow/lib/eco_round_incremental.tcl`; run at `ffb2154`, record `runs/belchen_enc_route6.rst`). The second routes clean but rewires most of the partition in as long as a full route; the first leaves 1,421 violations after two passes.

**RTL freeze** is declared at commit `d357d34`. After freeze an RTL change needs a reason from a report, a review or a failing test, recorded in `runs/`: the two changes since then keep the input slice's release register (`runs/rtl_release_merge.rst`) and mend the ring node's crossings with the core domain (`runs/rtl_ring_crossings.rst`).
The partition's outline is derived from its synthesised standard-cell area at freeze, 3,505.7 um2, times 1.45 for scan, tree and repair (1.48 measured in R7), plus 8,730.1 um2 of SRAMs, at 48%: a core of 142.5 x 202.0 um.

Each figure names the run that gave it; `runs/runs.rst` lists every run with its record, and the runs in the table below were made with the flow of these commits: R7 `a4c7012`, R8 `313aca5` to its tree and `9e3e11b` after it, R9b `d88c2f3` (sign-off and scan check at `15d5b60`), R10 `a495363`, T1 `a4c7012` (finish and GDS `0824574`), T2e `80e42e5`, T4 `16e8947`, T6 `a7443b0` and T7 `a1f5104` (their timing, own checks and views with the scripts of the commit that adds each record), T10 `fc6480b`, E5 `785bdfd`.
Top figures in the table are of T4, T6 and T7, whose RTL is the RTL before `b3751ba`, but for the counts named as the current RTL's.
Figures that rest on the SRAMs' typical-only views (all timing, power and drop) are estimates.

| target (requirements) | frozen design | late kit ECO | run |
|---|---|---|---|
| core clock 941 ps at SS with OCV, and hold at FF | partition (sign-off): setup +11.7 ps at SS, hold +3.3 ps at FF. Top, missed: T7 setup -3.7 ps at SS on 1 endpoint, hold passing in func and shift at every corner (`--only slack,electrical,clocks` on its last repair stage); T6 (whole sign-off run) setup -38.0 ps at SS, hold -9.9 ps at FF in func and -12.5 ps in shift | partition (sign-off): setup +14.3 ps at SS, hold +8.4 ps at FF; top not run | R9b, R10, T6, T7, E5 |
| line rate at least 200 Gb/s per port | 270.51 Gb/s | the same RTL | R7 (bench) |
| latency at most 15 cycles, 1:1 with the depth | 14 at `DELAY_DEPTH` 11 (depth + 3); the bench passes at every depth from 7 to 11 | the same RTL | R7 (bench), `make depths` at d357d34 |
| partition about 26,000 cells | 24,323 synthesised, 31,828 routed | 31,862 routed (34 added) | R9b, R10, E5 |
| top about 16,000 cells | 38,893 synthesised from the RTL of `b3751ba` (38,828 before it; cause in doc/spec.rst), 67,785 routed after the last repair stage (T7), of which the tree stage's hold repair adds about 15,000 on the port paths (T4 15,143, T10 14,876) | not run | T4, T7, T10 |
| SLVT at most 25% of cells | partition 0.1% of 31,828 cells, top 0.4% of 67,785 (`make targets`) | partition: not measured (4 cells resized); top not run | R9b, T7 |
| partition utilisation 48% | 47.4% routed (cells 4,916.3 and macros 8,730.1 um2 over a core of 28,780.5 um2, from the sign-off figures) | 47.4% (cells 4,920.2 um2) | R9b, R10, E5 |
| channels at most 8 um | 7.83 um | floorplan unchanged | T2e |
| outline about 5:1, partitions in one row | 5.05:1 (1,244.3 x 246.2 um, 306,402 um2, inside the 280,000 to 310,000 um2 goal); partition 29,529 um2 (goal 26,900 to 29,800) | outline unchanged (sign-off's frozen check) | T2e, R8 |
| layers: partition M1-M6, top M1-M7, M8-M9 power | partition routed on M2-M6, supply pins on M6; top routed on M2-M7 with M8 and M9 for power | partition as frozen; top not run | R8, T1, E5 |
| static IR drop 3% per rail (1% partition, 2% top) | partition 0.57%; top 1.52% on VDD and 1.53% on VSS | partition 0.57%; top not run | R9b, T6, E5 |
| power | partition 44.13 mW; top 398.7 mW at SS, with each partition at its own 44.13 mW | partition 44.36 mW at SS; top not run | R9b, T6, E5 |
| DRC and LVS | partition: both pass; top: both pass | partition: both pass; top not run | R9b, T6, E5 |
| clock slew 60 ps at TT | partition 50.6 ps; top 43.9 ps | partition 59.3 ps; top not run | R9b, T6, E5 |
| skew at the port registers (47.05 ps for clk) | partition 39.7 ps; top clk 42.2 ps at SS, 29.4 ps at TT and 28.9 ps at FF, ring_clk 50.0 ps at SS against 250 ps | partition 40.3 ps; top not run | R9b, T6, E5 |
| testbench, coverage, mutants | bench 15 of 15 items pass (16 of 16 at the top); lines and branches 100%; mutants 30/30 and 18/20 (partition, 2 survivors listed in the run's notes), 27/30 and 19/20 (top, on the RTL of `b3751ba`; survivors and their reasons in `runs/rtl_ring_crossings.rst`) | the same RTL | R7, T1, CI at this checkout |
| ECO on the late kit, no banned cell | the frozen dont-use list already bans 189 of the 195 banned cells, and the flow never reads the other 6 (doc/eco.rst) | partition: SIGNOFF PASS, 0 banned instances, 34 cells and 3.9 um2 added; top not run | E5 |

Closed: specification, interface, review and integration documents; RTL of both levels; reference model; testbench with coverage and mutants; constraints for both modes, with the shift-mode exception's proof; synthesis; the partition's whole flow through routing, repair, hold stage, last repair stage, fill, GDS and per-corner views, signed off (R10) and built again from the committed files with the same figures (R11 to its views, R12 and R13 to the stages they reached), and its late kit ECO, signed off (E5); the top's flow through routed repair, last repair stage, finish, GDS and views, run to its end once (T7, of the RTL before `b3751ba`); the own checks: scan shift at both levels, targets, flat timing, the four-state reset check, the shift-mode proof, and the banned-cell check of the late kit, each with its failing-case test where it has one.
Open (each with its figure in `signoff/pending`): the top's layout with the RTL of `b3751ba` to its end (about 30 hours of the machine in sequence, against a working session of eight and a build folder not kept between sessions; T10 ended in its detailed route and R12 in the partition's last repair stage when the machine was replaced; R13 built the partition again through its views too late in its session for T11); the top's timing at 941 ps (T7: setup -3.7 ps at SS on one endpoint, and two pins at 326.6 and 326.4 ps of slew against 320 ps; flat timing fails on the same endpoint); the top's whole sign-off run and its frozen hand-off set from a layout of the current RTL (T7's carry both ring node faults); the top's late kit ECO, its hand-off views and the top half of the banned-cell check; a routed repair that reroutes only the nets it changed (three attempts missed, the incremental round routes clean but rewires most of the die, T4 record).

## Building

The tools are those of this machine: `signoff` (the project's sign-off command), Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout and Python 3, with the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, the banned-cell check's test, the shift-mode proof's test, the view limit script's test, the resume folders' test on the platform's gcd example, `signoff run --only lock,design,bench,coverage,mutants` at both levels, `--early` at both levels, the flow through global placement of `enc_port` and the floorplan check |
| `make synth` | synthesis of both levels |
| `make place-enc_port` | partition floorplan, placement and scan |
| `make back_end-enc_port` | partition clock tree, routing, repair round, hold stage, last repair stage, fill, GDS and per-corner views |
| `make back_end-belchen_enc` | the top's clock tree, global and detailed route, routed repair stage (`make repair-belchen_enc`), last repair stage (`make fix-belchen_enc`), fill and GDS |
| `make views-belchen_enc`, `make handoff` | the top's abstract, Liberty at SS, TT and FF, netlist, SPEF and SDC; both levels of the frozen and the ECO version gathered under `build/handoff` |
| `make banned-check`, `make banned-check-test` | no banned late-kit cell in either ECO database, and the check seen to fail on small blocks that hold one |
| `make picture-routed-enc_port`, `make picture-routed-belchen_enc` | the routed pictures in `runs/`, drawn from each level's final DEF |
| `make eco-enc_port`, `make eco-belchen_enc` | the late kit ECO on each level's final database |
| `make signoff` | every level from a clean checkout, ECOs included, then `signoff` and the own checks |
| `make depths` | the bench at every delay depth from 7 to 11 |
| `make xcheck`, `make scan-check` | four-state reset check and scan shift check at both levels |
| `make flat-timing`, `make targets` | flat timing of the top with its eight partitions, and the targets that `signoff` does not measure |
| `make shift-d-proof`, `make shift-d-test` | the proof behind the shift mode's hold false path on the frozen and the ECO netlist, and the proof seen to fail on bad inputs |

`build/` may be a link to a cache folder; every stage is redone when the content of its inputs changes.
The top's detailed route and its routed rounds keep the database before the router and after each of its passes in a resume folder beside the stage's database (`flow/belchen_enc/resume.tcl`); a stopped stage, run again with the same inputs, goes on from the newest of them, and its log names the database it started from.

## Documents

- `doc/spec.rst`: the specification, with floorplan, clocking and budgets.
- `doc/interface.rst`: ports, ring messages, registers and the outcome of requests that meet.
- `doc/integration.rst`: views, pin order, clocks, test and power for integration.
- `doc/design_review.rst`: the review findings and what covers each.
- `doc/eco.rst`: one page on the late kit, how the ECO applies it and what it changed at each level.
- `runs/runs.rst`: the table of runs and their records.
