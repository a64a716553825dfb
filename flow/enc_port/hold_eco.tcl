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

# PORT ALLOWANCE
# Sign-off read hold on the broadcast ports' paths into the template SRAMs
# 10.2 ps worse than this session did (R6: -1.9 ps against +8.3 ps, at
# cfg_wr_data[220] into wd_in[92]), and flat timing at the top reads the
# block up to 6 ps worse again. This session alone times every data
# input's earliest arrival 12 ps sooner, so that the hold buffers at the
# ports cover both steps; the SDC's budgets are unchanged for every other
# stage and for sign-off.
source /opt/signoff/sdc.tcl
set port_hold_allowance 12
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -min [expr {-$port_hold_allowance}] [all_inputs -no_clocks]
report_stage 5_3_hold_allowance

# HOLD
# R5 left hold at FF 6.1 ps short at scan inputs (sign-off: 9 endpoints,
# func and shift), whose clock wires the full reroute of 5_2_repair had
# moved. The margin is the flow's own (hold_margin), which allows for flat
# timing at the top and the step to sign-off's extraction.
hold_eco 5_3_hold $hold_margin {-droute_end_iter 64 -verbose 1}

set_input_delay {*}$outside -min 0 [all_inputs -no_clocks]
report_cells $report_dir/5_3_hold_cells.txt
write_stage 5_3_hold

# REPORTS
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/5_3_hold.spef
foreach corner {SS FF} {
    read_spef -corner $corner $build_dir/5_3_hold.spef
}
report_stage 5_3_hold
