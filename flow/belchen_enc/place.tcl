source flow/belchen_enc/session.tcl
open_top_stage 3_1_gpl.odb
read_checked_sdc $sdc_files(func)

# SCAN STITCH
# Chain k (0 to 7) runs from scan_in[k] through the top's own clk segment k
# into u_port0/scan_in[k], then through the partitions, and leaves
# u_port7/scan_out[k] for scan_out[k] as the netlist has it. The clk
# flip-flops are cut into 16 bands of equal count from south to north, and
# segment k runs east along band 2k and back west along band 2k+1, so that
# it starts and ends at the west end. Chain 8 holds the ring_clk
# flip-flops in the west column, south to north.
proc flops_by_clock {} {
    set domains [dict create clk {} ring_clk {}]
    foreach flop [scan_flops] {
        set root [clock_root [[$flop findITerm CLK] getNet]]
        if {![dict exists $domains $root]} {
            fail "flop [$flop getName] is clocked from $root"
        }
        dict lappend domains $root $flop
    }
    return $domains
}

proc located {flops} {
    set entries {}
    foreach flop $flops {
        lassign [inst_center $flop] x y
        lappend entries [list $flop $x $y]
    }
    return $entries
}

proc flops_of {entries} {
    set flops {}
    foreach entry $entries {
        lappend flops [lindex $entry 0]
    }
    return $flops
}

# Moves the last flop that is no synchroniser's first stage to the end.
proc end_off_synchroniser {order} {
    for {set position [expr {[llength $order] - 1}]} {$position >= 0} {incr position -1} {
        if {![synchroniser_first_stage [lindex $order $position]]} {
            break
        }
    }
    if {$position < 0} {
        fail "a segment holds only synchroniser first stages"
    }
    return [concat [lreplace $order $position $position] [list [lindex $order $position]]]
}

# Links SI to QN along the order, from the net `first`, and returns the
# last QN net.
proc link_segment {order first} {
    set previous $first
    foreach flop $order {
        set si [$flop findITerm SI]
        if {[$si getNet] ne "NULL"} {
            $si disconnect
        }
        $si connect $previous
        set previous [[$flop findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create [level_block] "[$flop getName]_scan"]
            [$flop findITerm QN] connect $previous
        }
    }
    return $previous
}

proc port_net {name} {
    set bterm [[level_block] findBTerm $name]
    if {$bterm eq "NULL"} {
        fail "no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [level_block] $name]
        $bterm connect $net
    }
    return $net
}

set domains [flops_by_clock]
set core_flops [located [dict get $domains clk]]
set ring_flops [located [dict get $domains ring_clk]]
set core_flops [lsort -integer -index 2 $core_flops]
set bands 16
set total [llength $core_flops]
set handle [open $report_dir/3_scan_chains.txt w]
for {set chain 0} {$chain < 8} {incr chain} {
    set east [lrange $core_flops [expr {2 * $chain * $total / $bands}] [expr {(2 * $chain + 1) * $total / $bands - 1}]]
    set west [lrange $core_flops [expr {(2 * $chain + 1) * $total / $bands}] [expr {(2 * $chain + 2) * $total / $bands - 1}]]
    set order [concat [flops_of [lsort -integer -index 1 $east]] [flops_of [lsort -integer -decreasing -index 1 $west]]]
    set partition_pin [[[level_block] findInst u_port0] findITerm "scan_in\[$chain\]"]
    set old_net [$partition_pin getNet]
    $partition_pin disconnect
    if {$old_net ne "NULL"} {
        remove_dead_drivers $old_net
    }
    set last [link_segment $order [port_net "scan_in\[$chain\]"]]
    $partition_pin connect $last
    set line "chain $chain top segment [llength $order] first [[lindex $order 0] getName] last [[lindex $order end] getName]"
    puts $line
    puts $handle $line
}
set order [end_off_synchroniser [flops_of [lsort -integer -index 2 $ring_flops]]]
set out_port [[level_block] findBTerm "scan_out\[8\]"]
disconnect_port $out_port
set last [link_segment $order [port_net "scan_in\[8\]"]]
$out_port connect $last
set line "chain 8 ring segment [llength $order] first [[lindex $order 0] getName] last [[lindex $order end] getName]"
puts $line
puts $handle $line
close $handle
check_constrained $report_dir/3_check_setup.txt

# ELECTRICAL REPAIR
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design
detailed_placement

# TIMING REPAIR
# Setup at both corners, on LVT first. Hold waits for the tree.
without_slvt
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_gate_cloning
detailed_placement
estimate_parasitics -placement
puts [format "after LVT repair: setup WNS %.1f ps" [expr {[sta::worst_slack_cmd max] * 1e12}]]
with_slvt
if {[sta::worst_slack_cmd max] < 0} {
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_gate_cloning
    detailed_placement
}
optimize_mirroring

# CHECKS
check_placed
global_connect
check_supplies

# REPORTS
estimate_parasitics -placement
report_stage 3_place
puts [format "SLVT %.1f%% of cells" [slvt_share]]
report_cells $report_dir/3_place_cells.txt
write_stage 3_place
write_def $build_dir/3_place.def
