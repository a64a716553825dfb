source flow/lib/back_end.tcl
source flow/lib/repair.tcl
source flow/lib/hold_eco.tcl
source flow/lib/eco_round.tcl
open_stage 5_3_hold.odb
route_layers

# LAST REPAIR ON THE ROUTED DATABASE
# The hold stage routes every signal net again after its repair, and the
# new wires can take back what it gained: R9's hold stage met hold under its
# port allowance and left cfg_wr_data[195] into u_templates.u_sram3's
# wd_in[67] at -2.5 ps after the reroute (sign-off -3.2 ps at FF). This
# stage times the hold stage's extraction, repairs what is left with the ECO
# round that keeps the clock wires (flow/lib/eco_round.tcl), and changes
# nothing when nothing misses.

# PARASITICS
# Changed nets are estimated from their placement (run E3), and the SDC is
# read after the SPEF, so that the budgets count from the register nearest
# the extracted mean arrival, as in sign-off.
if {![grt::have_routes]} {
    global_route -congestion_iterations 100
}
foreach corner {SS FF} {
    read_spef -corner $corner $build_dir/5_3_hold.spef
}
est::set_parasitics_src placement
read_built_sdc
free_scan_enable
report_stage 5_4_fix_initial

# PORT ALLOWANCE
# As in the hold stage: this session times every data input's earliest
# arrival 12 ps sooner, for the step to sign-off and for flat timing at the
# top; the SDC's budgets are restored before the database is written.
source /opt/signoff/sdc.tcl
set port_hold_allowance 12
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -min [expr {-$port_hold_allowance}] [all_inputs -no_clocks]
report_stage 5_4_fix_allowance

# ROUND
# The clock slew step takes 62 ps at SS, as in the ECO, so that no clock
# driver changes for a pin that sign-off passes at TT.
eco_round_keep_clocks 5_4_fix 62 $hold_margin {-droute_end_iter 64 -verbose 1} {test_mode}
set_input_delay {*}$outside -min 0 [all_inputs -no_clocks]

report_cells $report_dir/5_4_fix_cells.txt
write_stage 5_4_fix

# REPORTS
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/5_4_fix.spef
foreach corner {SS FF} {
    read_spef -corner $corner $build_dir/5_4_fix.spef
}
report_stage 5_4_fix
