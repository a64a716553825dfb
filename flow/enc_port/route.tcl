source flow/lib/back_end.tcl

# Global routing writes 5_1_grt and stops there, so that congestion and the
# worst paths are read before detailed routing starts from it.
set step [expr {[info exists ::env(ROUTE_STEP)] ? $::env(ROUTE_STEP) : "global"}]

# Sums the overflow that the congestion report lists, one line an edge.
proc congestion_summary {file} {
    if {![file exists $file]} {
        return 0
    }
    set handle [open $file]
    set markers [regexp -all -line {^violation type} [read $handle]]
    close $handle
    return $markers
}

if {$step eq "global"} {
    open_stage 4_cts.odb
    read_built_sdc
    free_scan_enable
    route_layers

    # GLOBAL ROUTE
    pin_access
    global_route -congestion_iterations 100 -congestion_report_file $report_dir/5_1_grt_congestion.rpt -verbose
    estimate_parasitics -global_routing
    report_stage 5_1_grt_initial

    # REPAIR
    # Wire parasitics from the global routes move slack from the tree's
    # placement estimate. Only the nets that repair touched are routed again.
    repair_design
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100
    repair_timing -hold -hold_margin $hold_margin
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -congestion_report_file $report_dir/5_1_grt_congestion_repair.rpt

    tee -variable placement_report [list check_placement -verbose]
    if {[regexp {\[ERROR} $placement_report]} {
        fail "check_placement failed"
    }
    global_connect
    estimate_parasitics -global_routing
    report_stage 5_1_grt
    report_cells $report_dir/5_1_grt_cells.txt
    puts "congestion markers [congestion_summary $report_dir/5_1_grt_congestion_repair.rpt]"
    write_stage 5_1_grt
    exit
}

# DETAILED ROUTE
open_stage 5_1_grt.odb
read_built_sdc
route_layers
if {![grt::have_routes]} {
    fail "5_1_grt.odb holds no global routes"
}

set route_args [list -output_drc $report_dir/5_route_drc.rpt -output_maze $report_dir/5_route_maze.log \
    -droute_end_iter 64 -verbose 1]

detailed_route_retried $route_args

# ANTENNAS
# The kit's technology LEF holds no antenna rules and the library no diode,
# so the check must find nothing. A violation stops the flow.
set antenna_violations [check_antennas -report_file $report_dir/5_route_antennas.txt]
if {$antenna_violations > 0} {
    fail "$antenna_violations antenna violations"
}

# CHECKS
# The router must leave no FIXED wire, which a later ECO route could not move.
set fixed {}
foreach net [[level_block] getNets] {
    if {[$net getWireType] eq "FIXED" && ![$net isSpecial]} {
        lappend fixed [$net getName]
    }
}
if {[llength $fixed] > 0} {
    fail "[llength $fixed] nets with FIXED wires: [lrange $fixed 0 9]"
}

report_cells $report_dir/5_route_cells.txt
write_stage 5_route

# The database goes out first, since extraction drops the router's patches.
# Each corner reads the SPEF on its own: extraction alone annotates one
# corner and left FF hold 40 ps off.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/5_route.spef
foreach corner {SS FF} {
    read_spef -corner $corner $build_dir/5_route.spef
}
report_stage 5_route
