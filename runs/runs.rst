====
Runs
====

Each row is one run that decided something; its record is the file named in the first column.
Timing is at SS with 5% OCV and the setup uncertainty, in ps; area is standard-cell area in um2.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - cells
     - area
   * - S1 (synth_first.rst)
     - 9757ffc
     - enc_port, belchen_enc
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 23,350 (depth 9), 38,778
     - 
   * - P1 (enc_port_place.rst)
     - 552dcfd
     - enc_port
     - placement
     - +57.6
     - 0
     - 
     - 0 (trial global route)
     - 
     - 25,510
     - 3,982
   * - T1 (enc_port_place.rst)
     - 552dcfd
     - belchen_enc
     - global placement
     - -650
     - -59,600
     - 
     - 
     - 
     - 41,607
     - 7,554
   * - P2 (enc_port_floorplan2.rst)
     - floorplan-alt ef03e3c
     - enc_port
     - trial global route
     - +13.3 (global route), +54.9 placed
     - 0
     - 
     - 0
     - 
     - 
     - 
   * - C1 (enc_port_route.rst)
     - f4f356c
     - enc_port
     - clock tree
     - +35.7
     - 0
     - +8.0
     - 
     - 
     - 32,509
     - 4,903
   * - C3 (enc_port_route.rst)
     - f4f356c
     - enc_port
     - clock tree
     - +13.5
     - 0
     - +6.2
     - 
     - 
     - 
     - 4,825
   * - G1 (enc_port_route.rst)
     - f4f356c
     - enc_port
     - global route, stopped in repair
     - -7.5
     - -21.3
     - -13.5
     - 0
     - 
     - 31,453
     - 4,828
   * - C4 (enc_port_route.rst)
     - cfc3faf
     - enc_port
     - clock tree
     - +13.6
     - 0
     - +6.0
     - 
     - 
     - 32,122
     - 4,967
   * - G2 (enc_port_route.rst)
     - cfc3faf
     - enc_port
     - global route
     - +11.3
     - 0
     - +3.0
     - 0
     - 
     - 33,148
     - 5,042
   * - R1 (enc_port_route.rst)
     - 0939a20
     - enc_port
     - 6_final, sign-off run
     - +5.6 (sign-off -13.3)
     - 0 (sign-off -26)
     - -12.6 (sign-off -4.3)
     - 0
     - 0 router violations
     - 33,148
     - 5,042
   * - T3 (belchen_enc_route.rst)
     - f12863d
     - belchen_enc
     - placement
     - -151.2
     - -1,680.0
     - 
     - 
     - 
     - 47,844
     - 8,119.0
   * - T4 (belchen_enc_route.rst)
     - 5ca0e8b
     - belchen_enc
     - placement
     - -107.5
     - -3,110.8
     - 
     - 
     - 
     - 48,102
     - 8,178.5
   * - TC4 (belchen_enc_route.rst)
     - 9aea3f5
     - belchen_enc
     - clock tree
     - -273.7
     - -13,401.4
     - -113.0
     - 
     - 
     - 66,266
     - 9,879.0
   * - TG1 (belchen_enc_route.rst)
     - fbf7c95
     - belchen_enc
     - global route, stopped
     - 
     - 
     - 
     - overflow left after 30 congestion iterations; stopped after 42 min of a second round
     - 
     - 66,266
     - 9,879.0
   * - R2 (enc_port_route2.rst)
     - acce915 (timed at bb8bc73)
     - enc_port
     - 6_final, partial sign-off run
     - +11.8
     - 0
     - -5.6 (12 endpoints)
     - 0
     - 0 router violations
     - 33,047
     - 5,007.8
   * - TC7 (belchen_enc_clock2.rst)
     - c8d8c49
     - belchen_enc
     - clock tree, strip taps
     - -281.0
     - -201,437.1
     - -171.0
     - 
     - 
     - 56,698
     - 9,371.7
   * - TG2 (belchen_enc_route2.rst)
     - c8d8c49
     - belchen_enc
     - global route probe of TC7
     - 
     - 
     - 
     - 228,108 after 3 congestion iterations
     - 
     - 56,698
     - 9,371.7
   * - TC8 (belchen_enc_clock2.rst)
     - d0a18a5
     - belchen_enc
     - clock tree, 21.6 um north strip
     - -216.0
     - -5,927.6
     - -362.3
     - 
     - 
     - 55,545
     - 9,238.4
   * - TG3 (belchen_enc_route2.rst)
     - d0a18a5
     - belchen_enc
     - global route, not ended
     - 
     - 
     - 
     - overflow left after 60 congestion iterations
     - 
     - 55,545
     - 9,238.4
   * - R3 (enc_port_route3.rst)
     - df14e34
     - enc_port
     - 6_final, whole sign-off run
     - +14.3
     - 0
     - -9.2 (17 endpoints at FF)
     - 0
     - 0 router violations, DRC and LVS pass
     - 33,068
     - 5,009.7
   * - R5 (enc_port_route3.rst)
     - 5d62e57 (signed off at 4600232)
     - enc_port
     - 6_final, whole sign-off run
     - +13.1
     - 0
     - -6.1 (9 endpoints at FF)
     - 0
     - 0 router violations, DRC and LVS pass
     - 34,815
     - 5,138.8
   * - TP2 (belchen_enc_place3.rst)
     - variant before 9f5a0c5
     - belchen_enc
     - clock tree, global-route probe
     - -115.3
     - -2,471.3
     - -69.9
     - 104,946 after 2 congestion iterations
     - 
     - 57,338
     - 9,411.4
   * - TP5 (belchen_enc_place3.rst)
     - variant before 9f5a0c5
     - belchen_enc
     - clock tree, global-route probe
     - -183.3
     - -3,702.4
     - -71.9
     - 150,044 after 2 congestion iterations
     - 
     - 58,000
     - 9,497.6
   * - TP6 (belchen_enc_place3.rst)
     - variant before 9f5a0c5
     - belchen_enc
     - clock tree, global-route probe
     - -31.9
     - -1,976.4
     - -232.4
     - 174,372 after 2 congestion iterations (nearly all vertical, over the partitions)
     - 
     - 59,277
     - 9,708.1
   * - TP7 (belchen_enc_place3.rst)
     - 9f5a0c5
     - belchen_enc
     - clock tree, global-route probe and flow global route
     - -51.6
     - -1,889.6
     - -195.0
     - 86,909 after 2 congestion iterations (123 horizontal)
     - 
     - 59,111
     - 9,619.7
   * - R6 (enc_port_hold6.rst)
     - 9f5a0c5 and the hold stage of the next commit
     - enc_port
     - 6_final, whole sign-off run
     - +16.4
     - 0
     - -1.9 (7 endpoints at FF, sign-off)
     - 0
     - 0 router violations, DRC and LVS pass
     - 34,822
     - 5,139.3
   * - R7 (enc_port_hold7.rst)
     - a4c7012
     - enc_port
     - 6_final, two whole sign-off runs (SIGNOFF PASS)
     - +15.0
     - 0
     - +5.1 (sign-off, FF)
     - 0
     - 0 router violations, DRC and LVS pass
     - 35,408
     - 5,182.0
   * - TP8 (belchen_enc_place4.rst)
     - variant before a4c7012
     - belchen_enc
     - clock tree, global-route probe
     - -63.5
     - -2,675.6
     - -198.4
     - 225 after 2 congestion iterations
     - 
     - 57,452
     - 9,412.5
   * - TP9 (belchen_enc_place4.rst)
     - a4c7012
     - belchen_enc
     - clock tree, global-route probe
     - -41.0
     - -2,379.4
     - -238.4
     - 3 after 2 congestion iterations
     - 
     - 57,315
     - 9,391.0
   * - T1 (belchen_enc_route3.rst)
     - a4c7012 and the detail step's layers of the next commit
     - belchen_enc
     - global route without overflow; detailed route at 29 violations after 7 passes (finished later: see T1 routed)
     - -44.4 (global route)
     - -473.8
     - -368.5 (flow, FF; hold is not repaired after the tree stage)
     - 0
     - 29 router violations after 7 passes (29,247 after the first)
     - 58,118
     - 9,506.6
   * - E2 (enc_port_eco2.rst)
     - this record's commit (``flow/lib/eco_round.tcl``, clock slew step at 55 ps)
     - enc_port (late kit ECO on R7)
     - 7_eco, ECO sign-off run (SIGNOFF FAIL: hold at 2 scan inputs)
     - +6.7
     - 0
     - -14.4 (sign-off, FF)
     - 0
     - 0 router violations, DRC and LVS pass
     - 35,480 (R7 and 72 new buffers)
     - 5,188.2
   * - E3 (enc_port_eco2.rst)
     - 57b0546
     - enc_port (late kit ECO on R7)
     - 7_eco, ECO sign-off run (SIGNOFF FAIL: hold at 2 scan inputs)
     - +5.2
     - 0
     - -14.6 (sign-off, FF)
     - 0
     - 0 router violations, DRC and LVS pass
     - 35,483 (R7 and 75 new buffers)
     - 5,188.2
   * - T1 routed (belchen_enc_route4.rst)
     - a4c7012 to the detailed route, 0824574 for finish and GDS
     - belchen_enc
     - 6_final and GDS, whole sign-off run (SIGNOFF FAIL: equiv, rtl, ir, slack, clocks, electrical, and 18 stale pending rows); routed repair stopped
     - -172.5 (sign-off)
     - -3,074.2 (flow)
     - -263.2 (sign-off, func, SS); -347.0 in shift
     - 0
     - 0 router violations; DRC and LVS pass
     - 58,118
     - 9,506.6
   * - T2a, T2b, T2d (belchen_enc_clock3.rst)
     - d96333c
     - belchen_enc (T1's floorplan, R8's estimated views)
     - clock tree trials
     - -122.7, -153.5, -153.5 (after the tree)
     - 
     - 10,035 / 5,073 / 4,993 D misses after the tree (placement parasitics)
     - 
     - 
     - 
     - 
   * - T2c (belchen_enc_clock3.rst)
     - d96333c
     - belchen_enc (wider floorplan, sized grid)
     - global route
     - +2.9
     - 0
     - -32.0 (3,157 endpoints)
     - 0
     - 
     - 68,871
     - 10,178.2
   * - T2e (belchen_enc_clock3.rst)
     - 80e42e5
     - belchen_enc (input slices' early tap)
     - global route
     - +6.0
     - 0
     - -28.4 (1,985 endpoints)
     - 0
     - 
     - 65,199
     - 
   * - T2f, T2g (belchen_enc_clock3.rst)
     - 80e42e5 with a trial change each, reverted
     - belchen_enc
     - hold repair at global route (stopped); tree-stage margin 30 ps
     - 
     - 
     - T2g: 1,047 endpoints left at the buffer bound
     - 
     - 
     - 64,847 (T2g after the tree)
     - 
   * - R8 (enc_port_route4.rst)
     - 313aca5 for placement and tree, 9e3e11b for the later stages (their scripts unchanged since 313aca5 but for the scan order's cut, which gives the same cuts at 7,200 flops)
     - enc_port (chains by clock gate, wider core)
     - 6_final and views; sign-off (see the record)
     - +27.6 (flow)
     - 0
     - +9.4 (flow)
     - 0
     - 0 router violations
     - 31,595
     - 4,898.6
   * - E4 (enc_port_eco3.rst)
     - d04ef5c
     - enc_port (late kit ECO on R8)
     - 7_eco, ECO sign-off run: SIGNOFF PASS
     - +15.2
     - 0
     - +8.0 (sign-off, FF)
     - 0
     - 0 router violations, DRC and LVS pass
     - 31,631
     - 4,903.6
   * - T3 (belchen_enc_route5.rst)
     - 0def075
     - belchen_enc (R8's final views, SDC read after the parasitics)
     - global route
     - +2.7
     - 0
     - -30.3 (70 endpoints, ring node inputs)
     - 0
     - 
     - 64,711
     - 9,890.0
   * - T3 hold at global route (belchen_enc_route5.rst)
     - 0def075 with hold repair in the global route stage, reverted
     - belchen_enc
     - hold repair at global route (stopped after 30 minutes on 523 endpoints)
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - R9, R9b (enc_port_route5.rst)
     - e0797e9 (R9), d88c2f3 (R9b's last repair stage, finish and views)
     - enc_port (test_mode freed for repair; last repair stage)
     - 6_final and views; sign-off: R9 FAIL (hold -3.2 ps), R9b SIGNOFF PASS
     - +11.7 (sign-off)
     - 0
     - +3.3 (sign-off, FF)
     - 0
     - 0 router violations, DRC and LVS pass
     - 31,828
     - 4,916.3
   * - E5 (enc_port_eco4.rst)
     - 785bdfd
     - enc_port (late kit ECO on R9b)
     - 7_eco and views; sign-off SIGNOFF PASS
     - +14.3 (sign-off)
     - 0
     - +8.4 (sign-off, FF)
     - 0
     - 0 router violations, DRC and LVS pass
     - 31,862
     - 4,920.2
   * - T4 (belchen_enc_route6.rst)
     - 16e8947
     - belchen_enc (R9b's final views; ring inputs' extra hold margin, hold bound 30%)
     - global route; detailed route
     - +12.3 (global route)
     - 0
     - -29.7 (189 endpoints, reset synchronisers and port 2's input slice)
     - 0
     - 
     - 66,054
     - 9,974.0
   * - incremental round trial (belchen_enc_route6.rst)
     - flow/lib/eco_round_incremental.tcl, outside the flow
     - enc_port (R9b's hold stage database)
     - routed repair with the changed nets opened alone
     - 
     - 
     - 
     - 
     - 0 router violations, 0 antenna violations, 25,213 of 33,293 nets rewired
     - 
     - 
   * - T5 (belchen_enc_route7.rst)
     - 9a582b1
     - belchen_enc (T4's route; strip taps balanced in the routed repair round)
     - routed repair, finish, views; sign-off SIGNOFF FAIL (record) with slack, clocks and electrical open
     - -81.0 (sign-off)
     - -1,091
     - -47.5 (sign-off, shift FF; func FF -44.9)
     - 
     - 0 router violations; DRC, LVS and routing pass
     - 67,762
     - 10,126.4
   * - T6 (belchen_enc_route8.rst)
     - a7443b0
     - belchen_enc (T4's route; the round's next form: sink clock slew only, resistance-aware incremental guides, ring output hold margin)
     - routed repair, finish, views; sign-off SIGNOFF FAIL with slack and electrical open (clocks passes)
     - -38.0 (sign-off)
     - -158
     - -12.5 (sign-off, shift FF; func FF -9.9)
     - 
     - 0 router violations; DRC, LVS and routing pass
     - 67,710
     - 10,120.6
   * - T7 (belchen_enc_route9.rst)
     - a1f5104
     - belchen_enc (T6's routed repair stage; last repair stage with cfg_free buffers, no strip tap step)
     - last repair stage, finish, views; signoff run --only slack,electrical,clocks: slack and electrical open, clocks pass; whole sign-off not run
     - -3.7 (--only)
     - -3.7
     - +2.0 (--only, shift FF; func FF +4.4)
     - 
     - 0 router violations (DRC, LVS not run)
     - 67,785
     - 10,130.4
   * - T8 (belchen_enc_route10.rst)
     - a495363
     - belchen_enc (R9b's views with the input slew limit; cfg_free buffers at placement; hold repair called again; full global route after repair)
     - global route; detailed route ended by the machine's stop
     - -14.8 (global route)
     - -53.4
     - -7.9 (global route)
     - 0
     - 
     - 
     - 
   * - R10 (enc_port_route6.rst)
     - a495363
     - enc_port (built again from the committed files on a new machine; 14 threads from the tree on)
     - 6_final and views; whole sign-off run SIGNOFF PASS; scan check passes
     - +11.7 (sign-off)
     - 0
     - +3.3 (sign-off, FF)
     - 0
     - 0 router violations, DRC and LVS pass
     - 31,828
     - 4,916.3
   * - T9 (belchen_enc_route11.rst)
     - 2b62bed
     - belchen_enc (built again on a new machine on R10's views; global route stage repairs setup to 25 ps)
     - global route
     - +0.6 (global route)
     - 0
     - -6.8 (global route, 1 endpoint)
     - 0
     - 
     - 69,708
     - 10,272.7
   * - R11 (enc_port_route7.rst)
     - bb3a41c
     - enc_port (built again from the committed files on a slower machine; first step of the top's layout with the RTL of b3751ba)
     - 6_final and views (5_4_fix to the views in the next session, flow of 9064747); every figure equals R10's; no sign-off run
     - +11.7 (6_final)
     - 0
     - +2.1 (6_final)
     - 0
     - 0 router violations (each of the four routes)
     - 31,828
     - 4,916.3
   * - T10 (belchen_enc_route12.rst)
     - fc6480b
     - belchen_enc (first layout of the RTL of b3751ba, on R11's views; detailed route with a resume folder)
     - global route; detailed route ended in its fifth pass (39,696, 8,451, 5,797 and 630 violations after the first four) when the machine and its build folder were replaced
     - +4.9 (global route)
     - 0
     - -67.5 (global route, 2 endpoints)
     - 0
     - 
     - 68,448
     - 10,173.5
   * - R12 (enc_port_route8.rst)
     - 29268ae
     - enc_port (built again from the committed files on a new machine, for the top's next layout T11)
     - 5_3_hold; ended in the last repair stage's detailed route when the machine and its build folder were replaced; every figure equals R10's and R11's
     - +11.9 (5_3_hold)
     - 0
     - -2.5 (5_3_hold, for the last repair stage)
     - 0
     - 0 router violations (each of the three routes)
     - 31,780
     - 4,912.8
   * - R13 (enc_port_route9.rst)
     - 34be3f3
     - enc_port (built again from the committed files on the next replaced machine, for the top's next layout T11)
     - 6_final and views, 50 minutes before the session's end, too late for T11; every figure equals R10's and R11's; no sign-off run
     - +11.7 (6_final)
     - 0
     - +2.1 (6_final)
     - 0
     - 0 router violations (each of the four routes)
     - 31,828
     - 4,916.3
