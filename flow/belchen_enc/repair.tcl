source flow/belchen_enc/session.tcl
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
# The partition's round (repair_routed) routes every wire again, clock nets
# too; at the top, with 59,000 cells on 1,172 um of strips, that costs a
# second detailed route and moves the strip trees' skew. The top's round
# therefore keeps every wire whose net kept its pins, and routes the
# changed nets alone; should the router stop on a pin without an access
# point (DRT-1231), the nets around that pin lose their wires as well
# (detailed_route_cleared).
# Hold is not repaired in this round. After the tree stage's bounded
# repair (5,766 buffers in T1) 7,518 endpoints still missed (5_1_grt),
# 4,000 of them the packet-buffer inputs into the input slices by about
# 60 ps each (their registers' clock arrives after the mean arrival that
# the budget counts from, and OCV adds 5% on each side), which would take
# about five buffers each; a bounded round cannot close that, and routing
# its buffers would cost as much as a detailed route. Hold at the top is
# left to a stage of its own once the slices' clock arrival is set.
source flow/belchen_enc/repair_round.tcl
top_repair_routed 5_2_repair 55 {-droute_end_iter 64 -verbose 1}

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
