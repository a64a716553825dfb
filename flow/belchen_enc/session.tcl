source flow/lib/back_end.tcl

# STAGE SESSION
# Every stage from placement on opens the database of the stage before it
# with the slow and fast corners loaded. START_DB names another start for
# trial runs.
proc open_top_stage {input} {
    open_level belchen_enc
    set start [expr {[info exists ::env(START_DB)] ? $::env(START_DB) : "$::build_dir/$input"}]
    if {![file exists $start]} {
        fail "stage input $start not found"
    }
    puts "stage input $start"
    read_db $start
    read_corners {SS FF}
    set_kit_rc
    set_top_layer_rc
    apply_dont_use
}

# ROUTING LAYERS
# Signals route on M2-M7 and the trees on M4-M7; M8 and M9 carry power.
# Global routing is given M8 as well, at no capacity, because with M7 as
# its top layer it offers M7 no capacity over the partitions: every net
# between the strips then had to squeeze through the channels, and global
# routing kept 79,118 units of vertical overflow (run TP7). With M8 above,
# M7's resource rose from 1.09 to 2.84 million and the vertical overflow
# vanished. Detailed routing is held to M7 by its own arguments.
# M2 keeps a quarter of its tracks for the cells' pin access. M3 to M7 keep
# 15%: after the tree the strips' cells fill 19% of their rows (TP7: 9,620
# of 50,196 um2), and the last overflow of TP7's placement sat on M2, M4
# and M6 where the north strip's long nets meet (134 units after two
# iterations at 0.25 on M2 to M7, 10 units with 0.15 on M3 to M7).
proc top_route_layers {} {
    set_routing_layers -signal M2-M8 -clock M4-M7
    set_global_routing_layer_adjustment M2 0.25
    set_global_routing_layer_adjustment M3-M7 0.15
    set_global_routing_layer_adjustment M8 1.0
}

# The platform gives M8 and M9 no resistance, which stops the drop analysis
# (PSM-0021). These are the extraction rules' values.
proc set_top_layer_rc {} {
    set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
    set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1
}

# SLVT
# Repair runs on LVT first and takes SLVT only for what is left, so that
# SLVT stays on the paths that need it.
proc slvt_cells {} {
    return [get_lib_cells -quiet */*_ASAP7_75t_SL]
}

proc without_slvt {} {
    set_dont_use [slvt_cells]
}

proc with_slvt {} {
    unset_dont_use [slvt_cells]
    apply_dont_use
}

proc slvt_share {} {
    set total 0
    set slvt 0
    foreach inst [[level_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
            continue
        }
        incr total
        if {[string match *_ASAP7_75t_SL [$master getName]]} {
            incr slvt
        }
    }
    return [expr {100.0 * $slvt / max(1, $total)}]
}

proc check_placed {} {
    tee -variable placement_report [list check_placement -verbose]
    if {[regexp {\[ERROR} $placement_report]} {
        fail "check_placement failed"
    }
    if {[check_macros] > 0} {
        fail "illegal partition placement"
    }
}

# HOLD REPAIR
# Hold repair is held to 30% of the cells in buffers. Where it stops
# there (RSZ-0060), the rest waits for the next stage, since more buffers
# than the strips can route would stop global routing. The input slices'
# registers take the in_* ports against the budget's reference register,
# and that path has no common clock to credit: the 5% derates on about
# 700 ps of tree at SS on both sides cost 70 ps, against about 23 ps of
# input buffer and wire (run T2b), so each of the 2,328 in_* inputs needs
# up to five buffers at FF whatever the tree's skew. At 15% the tree
# stage stopped after 8,431 buffers (run T2d). On R9b's views the tree
# stage found 6,725 endpoints (T3 on R8's: 5,563) and stopped at 25%
# after 14,123 buffers with 78 endpoints left, the worst the scan paths
# into the configuration writer (-234.1 ps at SS), so the bound is 30%.
# OpenROAD's hold repair sets its count of inserted buffers back to 0
# whenever it undoes an insertion (a setup or slew check), and it ends as
# soon as a pass seems to add nothing. Its count is then no measure of
# what it did: T8's tree stage reported 213 hold buffers where 15,597
# stood in the database, and stopped at -142.3 ps with 4,150 endpoints
# under the margin, while a second call on that database took them to
# +8.0 ps. The bound is therefore counted from the database, and the
# repair is called again while it adds cells and hold is below the margin
# (four calls at most).
proc bounded_hold_repair {} {
    set start [llength [[level_block] getInsts]]
    set bound [expr {int(0.30 * $start)}]
    for {set call 1} {$call <= 4} {incr call} {
        set before [llength [[level_block] getInsts]]
        set left [expr {$bound - ($before - $start)}]
        if {$left <= 0} {
            puts "hold repair reached its bound of $bound cells"
            break
        }
        set percent [expr {100.0 * $left / $before}]
        if {[catch {repair_timing -hold -hold_margin $::hold_margin -max_buffer_percent $percent} message]} {
            if {![regexp {RSZ-0060} $message]} {
                fail "hold repair: $message"
            }
            puts "hold repair stopped at its buffer bound: $message"
            break
        }
        set added [expr {[llength [[level_block] getInsts]] - $before}]
        set worst [expr {[sta::worst_slack_cmd min] * 1e12}]
        puts [format "hold repair call %d: %d cells added, worst hold %.1f ps" $call $added $worst]
        if {$added == 0 || $worst >= $::hold_margin} {
            break
        }
    }
}

# PARTITION OUTPUT BUFFERS
# The partition's timing view gives cfg_free's clock-to-output as a
# function of its load: 522.2 ps at the least load at SS, 592.7 ps into
# the 23.4 fF of wire to the first top buffer in T6, where that output
# starts the worst setup path (u_port1/cfg_free to the writer's
# load_history, -38.0 ps). A buffer beside each partition's cfg_free pin,
# just outside its keep-out on the north edge, leaves the partition only
# that buffer's input to drive. In T7 the last repair stage added them
# (-38.0 ps to passing on that class); placement adds them since, ahead of
# its electrical repair, so that every stage times them, and the detailed
# placer legalises them.
proc partition_output_buffers {pin master} {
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
