source flow/belchen_enc/session.tcl
open_top_stage 3_1_gpl.odb
read_checked_sdc $sdc_files(func)

# SCAN STITCH
# Chain k (0 to 7) enters at scan_in[k] straight into u_port0/scan_in[k],
# as the netlist has it, runs through the partitions, and leaves
# u_port7/scan_out[k] through the top's own clk segment k to scan_out[k].
# Consecutive scan flops must share a clock branch, since a chain that
# hops between strip taps and gated branches misses hold on its scan
# inputs by up to 190 ps (T1). The clk flops are therefore grouped by the
# branch that the tree stage gives them: their clock gate, or for the
# ungated ones the strip tap (north or south strip, nearest partition).
# The groups are sorted by the north of their centroid and cut into eight
# segments of equal length. Each segment runs from the east end, where
# u_port7's chains leave, to the west, group by group, each group's flops
# in a nearest-neighbour path. Chain 8 holds the ring_clk flip-flops, the
# west column's first, then the north strip's.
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

# Nearest-neighbour path through the entries {flop x y} from (x, y).
proc nearest_path {entries x y} {
    set order {}
    while {[llength $entries] > 0} {
        set best 0
        set best_distance -1
        set index 0
        foreach entry $entries {
            set distance [expr {abs([lindex $entry 1] - $x) + abs([lindex $entry 2] - $y)}]
            if {$best_distance < 0 || $distance < $best_distance} {
                set best_distance $distance
                set best $index
            }
            incr index
        }
        set entry [lindex $entries $best]
        set entries [lreplace $entries $best $best]
        lappend order [lindex $entry 0]
        lassign $entry flop x y
    }
    return $order
}

# BRANCH GROUPS
set partition_boxes {}
for {set index 0} {$index < 8} {incr index} {
    lappend partition_boxes [[[level_block] findInst u_port$index] getBBox]
}
set row_middle [expr {([[lindex $partition_boxes 0] yMin] + [[lindex $partition_boxes 0] yMax]) / 2}]
set column_edge [[lindex $partition_boxes 0] xMin]
proc branch_of {flop} {
    global partition_boxes row_middle column_edge
    set net [[$flop findITerm CLK] getNet]
    set name [$net getName]
    if {[llength [$net getBTerms]] == 0} {
        return $name
    }
    lassign [inst_center $flop] x y
    set best 0
    set best_distance -1
    set index 0
    foreach box $partition_boxes {
        set distance [expr {abs($x - ([$box xMin] + [$box xMax]) / 2)}]
        if {$best_distance < 0 || $distance < $best_distance} {
            set best_distance $distance
            set best $index
        }
        incr index
    }
    set strip [expr {$y > $row_middle || $x < $column_edge ? "north" : "south"}]
    return "$name $strip $best"
}

set domains [flops_by_clock]
set groups [dict create]
foreach flop [dict get $domains clk] {
    lassign [inst_center $flop] x y
    dict lappend groups [branch_of $flop] [list $flop $x $y]
}
set sorted {}
dict for {name members} $groups {
    set sum_x 0
    set sum_y 0
    foreach entry $members {
        incr sum_x [lindex $entry 1]
        incr sum_y [lindex $entry 2]
    }
    lappend sorted [list $name [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}] $members]
}
set sorted [lsort -integer -index 2 [lsort -index 0 $sorted]]

# SEGMENTS
set segments 8
set total [llength [dict get $domains clk]]
set pieces [lrepeat $segments {}]
set position 0
foreach group $sorted {
    lassign $group name centre_x centre_y members
    set members [lsort -integer -decreasing -index 1 $members]
    while {[llength $members] > 0} {
        set segment 0
        while {$segment < $segments - 1 && $position >= ($segment + 1) * $total / $segments} {
            incr segment
        }
        set take [expr {min(($segment + 1) * $total / $segments - $position, [llength $members])}]
        set part [lrange $members 0 [expr {$take - 1}]]
        set members [lrange $members $take end]
        set sum_x 0
        foreach entry $part {
            incr sum_x [lindex $entry 1]
        }
        lset pieces $segment [concat [lindex $pieces $segment] [list [list [expr {$sum_x / $take}] $name $part]]]
        incr position $take
    }
}

set handle [open $report_dir/3_scan_chains.txt w]
set die_east [[[level_block] getDieArea] xMax]
for {set chain 0} {$chain < $segments} {incr chain} {
    set order {}
    set x $die_east
    set y [lindex [lindex $pieces $chain] 0 2 0 2]
    set crossings 0
    foreach piece [lsort -integer -decreasing -index 0 [lindex $pieces $chain]] {
        set path [nearest_path [lindex $piece 2] $x $y]
        set order [concat $order $path]
        lassign [inst_center [lindex $path end]] x y
        incr crossings
    }
    set order [end_off_synchroniser $order]
    set out_port [[level_block] findBTerm "scan_out\[$chain\]"]
    set partition_pin [[[level_block] findInst u_port7] findITerm "scan_out\[$chain\]"]
    if {$out_port eq "NULL" || [$partition_pin getNet] eq "NULL"} {
        fail "chain $chain has no scan_out port or no net on u_port7/scan_out\[$chain\]"
    }
    set first [$partition_pin getNet]
    disconnect_port $out_port
    $out_port connect [link_segment $order $first]
    set line "chain $chain top segment [llength $order] branches [expr {$crossings}] first [[lindex $order 0] getName] last [[lindex $order end] getName]"
    puts $line
    puts $handle $line
    foreach flop $order {
        puts $handle "  [$flop getName]"
    }
}

# RING CHAIN
set ring_column {}
set ring_strips {}
foreach flop [dict get $domains ring_clk] {
    lassign [inst_center $flop] x y
    if {$x < $column_edge} {
        lappend ring_column [list $flop $x $y]
    } else {
        lappend ring_strips [list $flop $x $y]
    }
}
set order {}
foreach entry [lsort -integer -index 2 $ring_column] {
    lappend order [lindex $entry 0]
}
foreach entry [lsort -integer -index 1 $ring_strips] {
    lappend order [lindex $entry 0]
}
set order [end_off_synchroniser $order]
set out_port [[level_block] findBTerm "scan_out\[8\]"]
disconnect_port $out_port
set last [link_segment $order [port_net "scan_in\[8\]"]]
$out_port connect $last
set line "chain 8 ring segment [llength $order] first [[lindex $order 0] getName] last [[lindex $order end] getName]"
puts $line
puts $handle $line
close $handle
check_constrained $report_dir/3_check_setup.txt

# PARTITION OUTPUT BUFFERS
partition_output_buffers cfg_free BUFx6f_ASAP7_75t_L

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
