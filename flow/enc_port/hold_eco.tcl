source flow/lib/back_end.tcl
source flow/lib/repair.tcl
source flow/lib/hold_eco.tcl
open_stage 5_2_repair.odb
read_built_sdc
free_scan_enable
route_layers

# PARASITICS
# The ECO times the repaired database from its own extraction, as sign-off
# does; only the nets that it changes fall back to their pins (EST-0027).
if {![grt::have_routes]} {
    global_route -congestion_iterations 100
}
foreach corner {SS FF} {
    read_spef -corner $corner $build_dir/5_2_repair.spef
}
report_stage 5_3_hold_initial

# HOLD
# R5 left hold at FF 6.1 ps short at scan inputs (sign-off: 9 endpoints,
# func and shift), whose clock wires the full reroute of 5_2_repair had
# moved. The margin is the flow's own (hold_margin), which allows for flat
# timing at the top and the step to sign-off's extraction.
hold_eco 5_3_hold $hold_margin {-droute_end_iter 64 -verbose 1}

report_cells $report_dir/5_3_hold_cells.txt
write_stage 5_3_hold

# REPORTS
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/5_3_hold.spef
foreach corner {SS FF} {
    read_spef -corner $corner $build_dir/5_3_hold.spef
}
report_stage 5_3_hold
