source flow/lib/back_end.tcl
source flow/lib/repair.tcl
open_stage 5_route.odb
read_built_sdc
free_scan_enable
route_layers

# PARASITICS
# Repair reads the extracted values. Mixing them with estimates from the
# global routes stops it (EST-0104), so nets that it changes are timed from
# their pins alone until the final extraction (EST-0027).
if {![grt::have_routes]} {
    global_route -congestion_iterations 100
}
foreach corner {SS FF} {
    read_spef -corner $corner $build_dir/5_route.spef
}
report_stage 5_2_repair_initial

# REPAIR
# Sign-off holds clock pins to 60 ps at TT. At SS the same wire gives about
# 8% more, so the routed tree is held to 55 ps there.
repair_routed 5_2_repair 55 {-droute_end_iter 64 -verbose 1}

report_cells $report_dir/5_2_repair_cells.txt
write_stage 5_2_repair

# REPORTS
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/5_2_repair.spef
foreach corner {SS FF} {
    read_spef -corner $corner $build_dir/5_2_repair.spef
}
report_stage 5_2_repair
