source flow/belchen_enc/session.tcl
open_top_stage 3_place.odb
read_checked_sdc $sdc_files(func)

proc add_clock_buffer {master name input x y} {
    set buffer [odb::dbInst_create [level_block] [[ord::get_db] findMaster $master] $name]
    set net [odb::dbNet_create [level_block] $name]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $net
    $buffer setLocation [dbu $x] [dbu $y]
    $buffer setPlacementStatus PLACED
    return $net
}

proc pin_centre {iterm} {
    set box [$iterm getBBox]
    return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# PARTITION CLOCK PINS
# The partitions' clock pins come off the clk net here and are fed from
# the trunk once the strips' trees are built, early by the partition's own
# insertion delay.
set clock_net [[[level_block] findBTerm clk] getNet]
set partitions 8
set partition_clocks {}
for {set index 0} {$index < $partitions} {incr index} {
    set iterm [[[level_block] findInst u_port$index] findITerm clk]
    if {[$iterm getNet] ne $clock_net} {
        fail "u_port$index/clk is not on the clk net"
    }
    $iterm disconnect
    lappend partition_clocks $iterm
}

# TRUNK
# A binary tree along the north strip, from a buffer at the pin through a
# root at the centre of the partition row to one tap above each partition's
# clock pin. Every branch of a level has the same length, and the two
# 260 um branches from the root get a repeater halfway.
set row_top [um [[[[level_block] findInst u_port0] getBBox] yMax]]
set core_top [um [[[level_block] getCoreArea] yMax]]
set trunk_y [expr {floor(($row_top + $core_top) / 2 / $kit_row_height) * $kit_row_height}]
set tap_x {}
foreach iterm $partition_clocks {
    lappend tap_x [lindex [pin_centre $iterm] 0]
}
set trunk_buffer BUFx16f_ASAP7_75t_L

lassign [pin_centre [lindex [[[level_block] findBTerm clk] getBPins] 0]] pin_x pin_y
set pin_net [add_clock_buffer $trunk_buffer clock_pin $clock_net $pin_x $trunk_y]
set root_x [mean $tap_x]
set root_net [add_clock_buffer $trunk_buffer clock_root $pin_net $root_x $trunk_y]
set trunk_nets [list $root_net]
set level_nets {}
foreach half {0 1} {
    set branch_x [mean [lrange $tap_x [expr {4 * $half}] [expr {4 * $half + 3}]]]
    set repeater [add_clock_buffer $trunk_buffer clock_half${half}_repeater $root_net [expr {($root_x + $branch_x) / 2}] $trunk_y]
    set half_net [add_clock_buffer $trunk_buffer clock_half$half $repeater $branch_x $trunk_y]
    lappend trunk_nets $repeater $half_net
    foreach quarter {0 1} {
        set first [expr {4 * $half + 2 * $quarter}]
        set quarter_x [mean [lrange $tap_x $first [expr {$first + 1}]]]
        set quarter_net [add_clock_buffer $trunk_buffer clock_quarter[expr {2 * $half + $quarter}] $half_net $quarter_x $trunk_y]
        lappend trunk_nets $quarter_net
        foreach index [list $first [expr {$first + 1}]] {
            dict set tap_nets $index [add_clock_buffer $trunk_buffer clock_tap$index $quarter_net [lindex $tap_x $index] $trunk_y]
        }
    }
}

# STRIP SINKS
# Every register and clock gate left on clk moves to the tap nearest in x,
# so that each tap serves the strips above and below its partition (the
# west column goes to tap 0).
set moved 0
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {[string match clock_pin [$inst getName]]} {
        continue
    }
    lassign [inst_center $inst] x y
    set x [um $x]
    set best 0
    for {set index 1} {$index < $partitions} {incr index} {
        if {abs($x - [lindex $tap_x $index]) < abs($x - [lindex $tap_x $best])} {
            set best $index
        }
    }
    $iterm disconnect
    $iterm connect [dict get $tap_nets $best]
    incr moved
}
puts "trunk: [dict size $tap_nets] taps at y $trunk_y um, $moved sinks moved to them"

# STRIP TREES
# The builder works below the taps only, on the ring clock and on every
# gate's output, so that the trunk stays as drawn. Dummy loads are left out
# (CTS-0118 with two corners).
# The gates' output nets are renamed, since the builder takes the list by
# name and theirs carry escaped brackets.
set tree_nets [dict values $tap_nets]
lappend tree_nets [[[level_block] findBTerm ring_clk] getNet]
set gates 0
foreach inst [[level_block] getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        set gated [[$inst findITerm GCLK] getNet]
        if {$gated ne "NULL"} {
            $gated rename clock_gated_$gates
            lappend tree_nets $gated
            incr gates
        }
    }
}
set tree_names {}
foreach net $tree_nets {
    lappend tree_names [$net getName]
}
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
clock_tree_synthesis -clk_nets $tree_names -root_buf BUFx12_ASAP7_75t_L -buf_list $clock_buffers \
    -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 20 \
    -dont_use_dummy_load -repair_clock_nets
detailed_placement
read_built_sdc
estimate_parasitics -placement

# PARTITION FEEDS
# Each partition's clock pin must arrive at the mean of the top's own
# registers less the partition view's insertion delay (max_clock_tree_path
# at SS). Its feed starts at the latest trunk level that is still early
# enough and takes delay buffers until it is within one buffer of that.
set handle [open $macro_lib(enc_port,SS)]
set view [read $handle]
close $handle
if {![regexp {timing_type\s*:\s*max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $view -> insertion]} {
    fail "no max_clock_tree_path in $macro_lib(enc_port,SS)"
}
set register_mean [mean_clock_arrival clk SS]
set target [expr {$register_mean - $insertion}]
puts [format "registers' mean arrival %.1f ps, partition insertion %.1f ps, target at the partition pins %.1f ps" $register_mean $insertion $target]

# Latest rising clk arrival at a pin at SS, from the clock's own paths
# (a pin's arrival property also counts paths that use it as data).
proc clock_arrival_at {name} {
    sta::worst_slack_cmd max
    set pin [get_pins $name]
    set latest {}
    dict for {key time} [::clock_arrival::edges [lindex [$pin vertices] 0] rise max] {
        lassign $key clock corner edge
        if {$clock eq "clk" && $corner eq "SS" && $edge eq "rise"} {
            set latest [expr {$latest eq {} ? $time : max($latest, $time)}]
        }
    }
    if {$latest eq {}} {
        fail "no clk arrival at $name"
    }
    return [expr {$latest * 1e12}]
}

proc net_arrival {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [clock_arrival_at "[[$iterm getInst] getName]/Y"]
        }
    }
    fail "clock net [$net getName] has no driver"
}

proc pin_arrival {iterm} {
    return [clock_arrival_at "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# The last buffer is a BUFx24, since the placed partition's view gives its
# clock pin the whole unbuffered clock net (over 500 fF). It takes the tap
# above the partition, or the quarter node 66 um away where the tap is too
# late, and delay buffers ahead of it bring the pin to within 8 ps of the
# target. Levels further up would leave a feed wire of 130 to 450 um with
# no buffer on it.
set handle [open $report_dir/4_cts_partition_clocks.txt w]
for {set index 0} {$index < $partitions} {incr index} {
    set iterm [lindex $partition_clocks $index]
    lassign [pin_centre $iterm] x y
    set half [expr {$index / 4}]
    set quarter [expr {$index / 2}]
    set buffer_y [expr {$trunk_y - 2 * $kit_row_height}]
    set candidates [list clock_tap$index clock_quarter$quarter]
    $iterm connect [add_clock_buffer BUFx24_ASAP7_75t_L u_port${index}_clock [[level_block] findNet clock_tap$index] $x $buffer_y]
    set driver [[level_block] findInst u_port${index}_clock]
    foreach name $candidates {
        set feed [[level_block] findNet $name]
        set input [$driver findITerm A]
        $input disconnect
        $input connect $feed
        estimate_parasitics -placement
        if {[pin_arrival $iterm] <= $target + 8.0} {
            break
        }
    }
    set count 0
    while {[pin_arrival $iterm] < $target - 8.0 && $count < 12} {
        set input [$driver findITerm A]
        set upstream [$input getNet]
        $input disconnect
        $input connect [add_clock_buffer BUFx4_ASAP7_75t_L u_port${index}_clock_delay$count $upstream $x $buffer_y]
        estimate_parasitics -placement
        incr count
    }
    set line [format "u_port%d/clk from %s through %d delay buffers, arrival %.1f ps, target %.1f ps" \
        $index [$feed getName] $count [pin_arrival $iterm] $target]
    puts $line
    puts $handle $line
}
close $handle
global_connect
detailed_placement
write_stage 4_1_cts

# TREE REPORTS
read_built_sdc
free_scan_enable
estimate_parasitics -placement
report_clock_skew -setup > $report_dir/4_cts_skew.txt
report_stage 4_cts_tree

# TIMING REPAIR
# The SDC is read again above, so that the port budgets follow the tree.
without_slvt
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
with_slvt
if {[sta::worst_slack_cmd max] < 0} {
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100
}
# Hold repair may take more than the default fifth of the cells in buffers
# (RSZ-0060), while the gates' branches and the placed partition view's
# clock pin leave the slices' input paths short.
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 40
detailed_placement
optimize_mirroring

# CHECKS
check_placed
global_connect
check_supplies

estimate_parasitics -placement
report_stage 4_cts
puts [format "SLVT %.1f%% of cells" [slvt_share]]
report_cells $report_dir/4_cts_cells.txt
write_stage 4_cts
