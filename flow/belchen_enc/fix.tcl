source flow/belchen_enc/session.tcl
open_top_stage 5_2_repair.odb
top_route_layers

# THE TOP'S LAST REPAIR STAGE
# The routed repair stage (repair.tcl) repairs on the route before its
# own, and its round times the nets it changes on placement parasitics
# while it routes every signal net again. In run T6 its timing read +10.0
# ps setup and +8.0 ps hold, and its extraction -38.0 ps and -11.3 ps.
# This stage runs the same round once more on the routed repair stage's
# own extraction, with no strip tap step (the clock wires stay as
# extracted), so that what it changes is small: a trial of this form on
# T6's database changed 76 cells and 165 nets.

# PARASITICS
# As in the routed repair stage: extracted values, placement estimates for
# the nets the stage changes, the SDC read after the SPEF.
foreach corner {SS FF} {
    read_spef -corner $corner $build_dir/5_2_repair.spef
}
est::set_parasitics_src placement
read_built_sdc
free_scan_enable
if {![grt::have_routes]} {
    global_route -congestion_iterations 30 -allow_congestion -resistance_aware -critical_nets_percentage 10
}
report_stage 5_3_fix_initial

source flow/belchen_enc/repair_round.tcl

# PARTITION OUTPUT BUFFERS
# The partition's timing view gives cfg_free's clock-to-output as a
# function of its load: 522.2 ps at the least load at SS, 592.7 ps into
# the 23.4 fF of wire to the first top buffer in T6, where that output
# starts the worst setup path (u_port1/cfg_free to the writer's
# load_history, -38.0 ps). A buffer beside each partition's cfg_free pin,
# just outside its keep-out on the north edge, leaves the partition only
# that buffer's input to drive. The placer legalises it with the round's
# other new cells.
proc fix_partition_output_buffers {pin master} {
    set added 0
    foreach inst [[level_block] getInsts] {
        set name [$inst getName]
        if {![regexp {^u_port[0-9]+$} $name]} {
            continue
        }
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            fail "$name/$pin has no net"
        }
        set net [$iterm getNet]
        set pin_box [$iterm getBBox]
        set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        set y [expr {[[$inst getBBox] yMax] + [dbu 2.0]}]
        set buffer_name ${name}_${pin}_buffer
        set buffer [odb::dbInst_create [level_block] [[ord::get_db] findMaster $master] $buffer_name]
        set stub [odb::dbNet_create [level_block] ${buffer_name}_net]
        $iterm disconnect
        $iterm connect $stub
        [$buffer findITerm A] connect $stub
        [$buffer findITerm Y] connect $net
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        incr added
    }
    puts "partition outputs: $added buffers on $pin"
    if {$added != 8} {
        fail "expected 8 partitions, found $added"
    }
    return $added
}

# RING OUTPUTS IN SHIFT
# As in the routed repair stage: their hold is repaired against
# ring_clk's mean less 65 ps, and the SDC is read again after the round.
set_output_delay {*}[at_mean_arrival ring_clk] -min -65 [get_ports {ring_out_valid ring_out_data[*]}]
top_repair_routed 5_3_fix 55 $hold_margin {-droute_end_iter 64 -verbose 1} {test_mode} \
    [list fix_partition_output_buffers cfg_free BUFx6f_ASAP7_75t_L]

check_placed
report_cells $report_dir/5_3_fix_cells.txt
write_stage 5_3_fix

# REPORTS
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/5_3_fix.spef
foreach corner {SS FF} {
    read_spef -corner $corner $build_dir/5_3_fix.spef
}
read_built_sdc
report_stage 5_3_fix
source flow/belchen_enc/retap.tcl
retap_strip_taps 40.0 $report_dir/5_3_fix_taps_after.txt 0
puts [format "SLVT %.1f%% of cells" [slvt_share]]
