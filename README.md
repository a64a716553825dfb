# Belchen-ENC

Belchen-ENC is the VXLAN/Geneve encapsulation engine of a leaf switch's egress pipeline.
It prepends an outer Ethernet, IPv4, UDP and VXLAN or Geneve header, with its lengths, checksum and flow-hashed source port, to every frame that leaves the packet buffer for eight 200GbE MAC ports.
It is built in ASAP7 at 1.0625 GHz (941 ps) as eight copies of the hardened port partition `enc_port` under the top `belchen_enc`, each port moving one 32-byte beat per cycle with a fixed latency of 14 cycles.

![Routed belchen_enc top](runs/belchen_enc_routed.png)

*The routed top (run T7): the eight `enc_port` partitions in one row, the north strip with the ring node, writer and counters above them, the south strip with the port slices below, the west column at the left. Drawn from the final DEF by `make picture-routed-belchen_enc`.*

## Status

The partition `enc_port` is **signed off** on the flow of this checkout: run R10 (`runs/enc_port_route6.rst`), the partition built again from the committed files on a new machine, repeats every stage figure of R9b and gives SIGNOFF PASS with 29 checks (`signoff run signoff/enc_port.toml`, setup +11.7 ps at SS, hold +3.3 ps at FF, 47.4% utilisation, every figure within the record of `runs/signoff.csv`), and the scan shift check passes on it.
R9 rebuilt the partition from its floorplan with `test_mode` freed for every electrical repair (R8's only failure, six pins at 373.6 ps of slew); its sign-off then missed hold by 3.2 ps at FF on one broadcast port into a template SRAM, which the hold stage's full reroute had taken back, and a last repair stage on the routed database (`5_4_fix`, 43 hold buffers, clock wires kept) closed it.
The top level is not signed off.
Its RTL changed after its last layout: commit `b3751ba` mends two faults at the ring node's crossings with the core domain (a commit or snapshot that a core reset ends now sets `refused`, and a counter read never samples snapshot registers that can change under it), with its failing cases in `runs/rtl_ring_crossings.rst`; the partition's synthesised netlist is unchanged by it. Every top figure in the table, and every top run from T1 to T9, is of the RTL before that commit; T10 is the first layout of the current RTL, and the top is not yet signed off with it.
Laying it out started with the partition, whose views the top's floorplan reads: the machine was replaced and the build folder with it, so R11 (`runs/enc_port_route7.rst`) built the partition again from the committed files and ended, over two sessions, with every stage figure equal to R10's, down to the violation counts of its four detailed routes; R10's sign-off stands for it, since its flow, netlist and figures are R10's. This machine's detailed router is 1.7 to 2.4 times slower than R10's, so the top's detailed route (4 h 18 min in T9) outlasts a working session here; its detailed route and routed rounds therefore keep the database after each of the router's passes in a resume folder, and a stopped stage goes on from the newest one (`flow/belchen_enc/resume.tcl`, shown on the platform's gcd example by `make resume-test`).
The top's latest run is T10 (`runs/belchen_enc_route12.rst`), the first layout of the RTL of `b3751ba`, on R11's views, with the flow of `fc6480b`. At global route it reads setup +4.9 ps with no negative slack, hold -67.5 ps at SS on one scan hop from the south strip to the writer in the north strip (and one more endpoint), 44 pins over the slew limit, and no overflow, on estimates; the sign-off's crossings check passes on its placed netlist (9 of 9 items, the new core reset synchroniser among them). Its detailed route ended its first four passes with 39,696, 8,451, 5,797 and 630 violations in 5 h 15 min (T9: 42,704, 8,770, 6,020 and 379), each pass's database kept, and was in its fifth at hand-in; if the build folder is kept, `make route-belchen_enc TOP_NUM_THREADS=14` goes on from the newest pass in its resume folder (the whole route takes about 7 hours here, an estimate). The routed repair stage, the last repair stage, the finish, the views, the late kit ECO and the whole sign-off run of the current RTL have not run.
T9 (`runs/belchen_enc_route11.rst`), the last run of the earlier RTL: the top built again from the committed files on a new machine, on R10's views, to global route. Placement and the tree stage repeat T8's figures exactly; the global route stage now repairs setup to 25 ps, and ends at setup +0.6 ps with no negative slack and hold -6.8 ps on one endpoint, on estimates, with no overflow (T8: -14.8 ps and -7.9 ps). Its detailed route then ran (4 h 18 min, no router violation left): on its extraction setup is -39.5 ps inside `u_counters3`, hold -22.7 ps on 6 endpoints and 303 pins over the slew limit, for the routed repair stage, which has not run. The last repair stage now runs its round only where the routed repair stage's extraction misses a limit (commit `7c04f84`), so that it does not route every signal net again when nothing fails. The partition's ECO ran again on R10 (E6, R10 record) and equals E5 figure for figure; its whole sign-off run was stopped unfinished, so E5's SIGNOFF PASS stands.
T8 (`runs/belchen_enc_route10.rst`) had run the top from global placement with the partition views that carry the slew limit on their inputs, the `cfg_free` buffers placed with the design, a hold repair called again while it adds cells, and a full global route after the global route stage's repair; at global route it found 4 partition input pins over the slew limit (worst 352 ps) where T7 had 1,662. Its detailed route was ended within its first hour by the machine's stop, which took the build folder with it.
Its latest complete run is T7 (`runs/belchen_enc_route9.rst`): a last repair stage on T6's routed repair stage (`5_3_fix`, `flow/belchen_enc/fix.tcl`: the same round on T6's own extraction, with a buffer at each partition's `cfg_free` pin and no strip tap step; 84 cells changed), then the finish. `signoff run --only slack,electrical,clocks` on its database gives setup -3.7 ps at SS on 1 endpoint (inside `u_counters3`), hold passing in both modes at every corner, and 2 pins at 326.6 and 326.4 ps of slew against 320 ps; T6's two classes (`cfg_free` into the writer, -38.0 ps, and `out_ready[0]` into `u_out_slice0`, -12.5 ps) are gone. What is left is what the round's reroute of every signal net moves on paths that the stage did not change (at least 13.7 ps on that endpoint). The whole sign-off run of T7 has not run; the last whole run is T6's, whose figures are in `runs/signoff.csv`.
A probe of T7's database found a class that neither the sign-off nor the flow sees: 1,662 partition input pins over the 320 ps slew limit, up to 2,495.9 ps on the writer's broadcast bus (`cfg_wr_data`, timed over three cycles), because the partition's timing view gave its input pins no `max_transition` (T7 record). Each level's timing views now carry the kit's limit of 320 ps on every input pin (`scripts/view_limits.py`, with its failing-case test in `make ci`).
T6 (`runs/belchen_enc_route8.rst`) gave SIGNOFF FAIL with slack and electrical open, and every layout, function and structure check passing (equivalence, RTL comparison, gate-level simulation, DRC, LVS, grid, IR drop, power, crossings), the port skew of `clk` and `ring_clk` passing at every corner. On T7 the own scan shift check, the targets and the shift-mode proof pass, and flat timing fails on the same setup endpoint alone (-3.7 ps; hold +0.5 ps in func and +5.6 ps in shift at FF).
T4's shift-mode class (the ring node's bus into the writer, -448.9 ps) is closed by a hold false path whose proof runs in `make shift-d-proof` (review row C17).
Since T1 each cause of its failures has a fix in the flow or the RTL: the top's scan segment after the last partition, the input slice's release register kept, a sized power grid with a bump array, a new clock tree, and the partition's new outline.
A round that opens only the changed nets routes clean, since the cause of its DRT-1231 stops was found (wires split inside their own pins), but it rewired most of the partition in as long as a full route, so it stays outside the flow.
The late kit ECO of the partition is signed off on R9b: `signoff run signoff/enc_port.eco.toml` gives SIGNOFF PASS with 30 checks (run E5, `runs/enc_port_eco4.rst`: setup +14.3 ps, hold +8.4 ps, 34 cells and 3.9 um2 added), and the banned-cell check passes on its database. Its database has not been built again on the new machine: the round on R10 equals E5's up to its detailed route, which had not ended when this work was handed in (R10 record). The top's ECO has not run. Its round now takes the routed repair stage's form, banned cells swapped just ahead of the sink clock slew step (the hook had named a step that the round no longer calls); a trial on T5's final database stopped in its closing incremental global route after three hours (T6 record), and the same trial on T6's final database reached the round's end in 4 min 30 s on one thread, with no banned instance to swap and setup -18.3 ps left on the `cfg_free` class under the late capacitance, the class that T7's buffer takes on (T7 record).

**RTL freeze** is declared at commit `d357d34`. After freeze an RTL change needs a reason from a report, a review or a failing test, recorded in `runs/`: the two changes since then keep the input slice's release register (`runs/rtl_release_merge.rst`) and mend the ring node's crossings with the core domain (`runs/rtl_ring_crossings.rst`).
The partition's outline is derived from its synthesised standard-cell area at freeze, 3,505.7 um2, times 1.45 for scan, tree and repair (1.48 measured in R7), plus 8,730.1 um2 of SRAMs, at 48%: a core of 142.5 x 202.0 um.

Each figure names the run that gave it; the runs are recorded in `runs/` with their commits: R8 with the flow of `313aca5` to its tree and of `9e3e11b` after it, R9 with that of `e0797e9` and R9b (its last repair stage, finish and views) with that of `d88c2f3` (sign-off and scan check at `15d5b60`), R10 with that of `a495363`, R11 with that of `bb3a41c` (its last repair stage, finish and views with that of `9064747`), T10 with that of `fc6480b`, E6 with that of `67d8d49`, T9 with that of `2b62bed` (its detailed route run at `67d8d49`), T8 with that of `a495363`, T7 with that of `a1f5104` (timing, own checks and views with the scripts of the commit that adds its record), T6 with that of `a7443b0` (the same), T5 with that of `9a582b1` (the same), T4 with that of `16e8947`, T3 with that of `0def075`, T2e with that of `80e42e5`, T1 with that of `a4c7012` (finish and GDS `0824574`), E4 with that of `d04ef5c`, E5 with that of `785bdfd`. The own checks on R8 (targets, scan shift) ran with the scripts of the commit that adds its record.
Figures that rest on the SRAMs' typical-only views (all timing, power and drop) are estimates.

| target (requirements) | frozen design | late kit ECO | run |
|---|---|---|---|
| core clock 941 ps at SS with OCV, and hold at FF | partition (sign-off): setup +11.7 ps at SS, hold +3.3 ps at FF (R9b; R8: +27.6 and +9.4 ps). Top: T7 setup -3.7 ps at SS on 1 endpoint, hold passing in func and shift at every corner (`--only slack,electrical,clocks` on its last repair stage); T6 (sign-off) setup -38.0 ps at SS, hold -9.9 ps at FF in func and -12.5 ps in shift; T5 -81.0 ps, -44.9 ps and -47.5 ps; T4's route -42.9 ps and -13.3 ps (`--only`); T1 -172.5 ps and -347.0 ps in shift | partition (sign-off): setup +14.3 ps at SS, hold +8.4 ps at FF; top not run | R8, R9b, T1, T4, T5, T6, T7, E5 |
| line rate at least 200 Gb/s per port | 270.51 Gb/s | the same RTL | R7 (bench) |
| latency at most 15 cycles, 1:1 with the depth | 14 at `DELAY_DEPTH` 11 (depth + 3); the bench passes at every depth from 7 to 11 | the same RTL | R7 (bench), `make depths` at d357d34 |
| partition about 26,000 cells | 24,323 synthesised, 31,828 routed (R9b; R7: 35,408) | 31,862 routed (34 added) | R9b, E5 |
| top about 16,000 cells | 38,828 synthesised (cause in doc/spec.rst), 66,054 at global route, 15,143 of them hold buffers on the port paths (T4), 67,785 routed after the last repair stage (T7; T6 67,710, T5 67,762) | not run | T4, T6, T7 |
| SLVT at most 25% of cells | partition 0.1% of 31,828 cells, top 0.4% of 67,785 (`make targets` on R9b and T7) | partition: not measured (4 cells resized); top not run | R9b, T7 |
| partition utilisation 48% | 47.4% routed (cells 4,916.3 and macros 8,730.1 um2 over a core of 28,780.5 um2, from R9b's sign-off figures; R8 47.4% by `make targets`); R7 51.6% (missed) | 47.4% (cells 4,920.2 um2) | R7, R8, R9b, E5 |
| channels at most 8 um | 7.83 um (floorplan of T2c and T2e) | floorplan unchanged | T2e |
| outline about 5:1, partitions in one row | 5.05:1 (1,244.3 x 246.2 um, 306,402 um2, inside the 280,000 to 310,000 um2 goal); partition 29,529 um2 (goal 26,900 to 29,800) | outline unchanged (sign-off's frozen check) | T2e, R8 |
| layers: partition M1-M6, top M1-M7, M8-M9 power | partition routed on M2-M6, supply pins on M6 (R7, R8); top routed on M2-M7 with M8 and M9 for power (T1) | partition as frozen; top not run | R7, R8, T1, E5 |
| static IR drop 3% per rail (1% partition, 2% top) | partition 0.57% (R9b); top 1.52% on VDD and 1.53% on VSS (T6 sign-off; T5 the same; T4's route 1.51% and 1.53%); T1 11.39% and 10.60% on its unsized grid | partition 0.57%; top not run | R9b, T6, T5, T1, E5 |
| power | partition 44.13 mW (R9b); top 398.7 mW at SS, with each partition at its own 44.13 mW (T6 sign-off; T5 the same) | partition 44.36 mW at SS; top not run | R9b, T6, T5, E5 |
| DRC and LVS | partition: both pass (R9b); top: both pass (T6; T5 with routing too) | partition: both pass; top not run | R9b, T6, T5, E5 |
| clock slew 60 ps at TT | partition 50.6 ps (R9b); top 43.9 ps (T6 sign-off; T5 43.6 ps) | partition 59.3 ps; top not run | R9b, T6, T5, E5 |
| skew at the port registers (47.05 ps for clk) | partition 39.7 ps (R9b); top (T6 sign-off): clk 42.2 ps at SS, 29.4 ps at TT and 28.9 ps at FF, ring_clk 50.0 ps at SS against 250 ps; T5 missed with clk at 50.8 ps at SS, 53.7 ps at TT and 59.3 ps at FF, ring_clk 33.8 ps against 250 ps; T4's route 53.9 ps at SS; T1 147.9 ps | partition 40.3 ps; top not run | R9b, T6, T5, T4, T1, E5 |
| testbench, coverage, mutants | bench 15 of 15 items pass (16 of 16 at the top); lines and branches 100%; mutants 30/30 and 18/20 (partition, 2 survivors listed in the run's notes), 27/30 and 19/20 (top, on the RTL of `b3751ba`; survivors and their reasons in `runs/rtl_ring_crossings.rst`) | the same RTL | R7, T1, CI at this checkout |
| ECO on the late kit, no banned cell | the frozen dont-use list already bans 189 of the 195 banned cells, and the flow never reads the other 6 (doc/eco.rst) | partition: SIGNOFF PASS on R9b, 0 banned instances, 34 cells and 3.9 um2 added; top not run | E5 |

Closed: specification, interface, review and integration documents; RTL of both levels; reference model; testbench with coverage and mutants; constraints for both modes, with the shift-mode exception's proof; synthesis; the partition's flow through routing, repair, hold stage, last repair stage, fill, GDS and per-corner views, signed off (R9b, and built again from the committed files with the same figures in R10), and its late kit ECO, signed off (E5); the top's whole flow through routed repair, last repair stage, finish, GDS and views (T7), with every layout, function, structure and clock check of its last whole sign-off run passing (T6); the frozen hand-off set of both levels gathered (`make handoff-frozen`); the own checks: scan shift at both levels, targets, flat timing, the four-state reset check, the shift-mode proof, and the banned-cell check of the late kit, each with its failing-case test where it has one.
Open (each with its figure in `signoff/pending`): the top's layout and whole sign-off run with the RTL of `b3751ba` (T10 reached its detailed route, which was in its fifth pass at hand-in (630 violations after the fourth); at global route setup +4.9 ps, hold -67.5 ps on estimates); the top's detailed route, routed repair stages and whole sign-off run with the limited views (T9, of the earlier RTL, reached detailed route: setup -39.5 ps, hold -22.7 ps, 303 slew pins on its extraction); the top's slack (one setup endpoint, -3.7 ps) and two pins' slew (326.6 ps against 320 ps) after its last repair stage (T7), and its whole sign-off run on T7; flat timing; the top's late kit ECO and its hand-off views; a routed repair that reroutes only the nets it changed (three attempts missed, the incremental round routes clean but rewires most of the die, T4 record).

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
