source flow/belchen_enc/session.tcl
source flow/lib/repair.tcl
open_top_stage 5_route.odb
read_built_sdc
free_scan_enable
top_route_layers

# PARASITICS
# Repair reads the extracted values, and nets that it changes are timed
# from their pins alone until the final extraction (EST-0027).
if {![grt::have_routes]} {
    global_route -congestion_iterations 30 -allow_congestion
}
foreach corner {SS FF} {
    read_spef -corner $corner $build_dir/5_route.spef
}
report_stage 5_2_repair_initial

# REPAIR
# Clock pins are held to 55 ps at SS, against 60 ps at TT in sign-off.
# The shared repair round calls repair_timing -hold unbounded, which stops
# the stage at RSZ-0060 here, so the top passes that call through its own
# bounded repair.
rename repair_timing repair_timing_unbounded
proc repair_timing {args} {
    if {"-hold" ni $args} {
        return [repair_timing_unbounded {*}$args]
    }
    if {[catch {repair_timing_unbounded {*}$args -max_buffer_percent 10} message]} {
        if {![regexp {RSZ-0060} $message]} {
            fail "hold repair: $message"
        }
        puts "hold repair stopped at its buffer bound: $message"
    }
}
repair_routed 5_2_repair 55 {-bottom_routing_layer M1 -top_routing_layer M7 -droute_end_iter 64 -verbose 1}

check_placed
report_cells $report_dir/5_2_repair_cells.txt
write_stage 5_2_repair

# REPORTS
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/5_2_repair.spef
foreach corner {SS FF} {
    read_spef -corner $corner $build_dir/5_2_repair.spef
}
report_stage 5_2_repair
puts [format "SLVT %.1f%% of cells" [slvt_share]]
