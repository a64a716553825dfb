# STAGE SESSION
# Every back-end stage opens the database of the stage before it, with the
# slow and fast corners loaded, so that repair sees setup at SS and hold at
# both. START_DB names another start for trial runs.
source flow/lib/pnr.tcl

proc open_stage {input} {
    open_level enc_port
    set start [expr {[info exists ::env(START_DB)] ? $::env(START_DB) : "$::build_dir/$input"}]
    if {![file exists $start]} {
        fail "stage input $start not found"
    }
    puts "stage input $start"
    read_db $start
    read_corners {SS FF}
    set_kit_rc
    apply_dont_use
}

proc read_corners {corners} {
    suppress_message STA 1212
    suppress_message STA 1140
    define_corners {*}$corners
    foreach corner $corners {
        foreach lib $::lib_files($corner) {
            read_liberty -corner $corner $lib
        }
    }
}

# The SDC counts its port budgets from the tree's mean arrival once
# ::clock_tree_built is set, so every session after the tree reads it anew.
proc read_built_sdc {} {
    set ::clock_tree_built 1
    read_checked_sdc $::sdc_files(func)
}

# Scan enable is held low in func, which leaves the shift paths (QN to SI)
# without a hold check. Freeing it in the flow's session gives them hold
# repair at the func clock's hold edge, which equals the shift clock's. Its
# own fanout is never timed at sign-off, so it gets a false path here.
proc free_scan_enable {} {
    unset_case_analysis [get_ports scan_en]
    set_false_path -from [get_ports scan_en]
}

# LAYERS
# Signals on M2-M6 and the tree on M4-M6, as the floorplan set them. M1
# carries only the cells' pins and the rails.
proc route_layers {} {
    set_routing_layers -signal M2-M6 -clock M4-M6
    set_global_routing_layer_adjustment M2-M6 0.25
}

# MARGINS
# Flat timing at the top reads hold inside the partition 4 to 6 ps worse,
# and 2 ps more cover the step from the flow's parasitics to extraction.
set ::setup_margin 10
set ::hold_margin 8

# REPORTS
# Worst clock slew over every pin of the tree (buffers, gates, registers and
# the macros' clock pins), with the pin that has it.
proc clock_tree_pins {} {
    set pins {}
    foreach net [[level_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
                lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    return $pins
}

proc worst_clock_slew {} {
    set worst 0.0
    set where {}
    foreach name [clock_tree_pins] {
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            continue
        }
        set slew [get_property $pin slew_max]
        if {$slew > $worst} {
            set worst $slew
            set where $name
        }
    }
    return [list $worst $where]
}

# Latency of the clock at every register and macro clock pin, as min and max.
proc clock_latency_range {} {
    set low 1e9
    set high -1e9
    foreach pin [all_registers -clock_pins] {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || $arrival > 1e6} {
            continue
        }
        set low [expr {min($low, $arrival)}]
        set high [expr {max($high, $arrival)}]
    }
    return [list $low $high]
}

proc standard_cell_summary {} {
    set count 0
    set area 0.0
    foreach inst [[level_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
            continue
        }
        if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
            continue
        }
        incr count
        set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    return [list $count $area]
}

# Registers on port paths against the mean arrival of all registers, at
# the slow corner, as sign-off holds them (5% of the period or 30 ps).
proc port_register_skew {} {
    set registers {}
    set file [file join $::report_dir port_paths.tmp]
    report_checks -from [all_inputs -no_clocks] -path_delay max -group_path_count 100000 \
        -endpoint_path_count 1 -format end > $file
    report_checks -to [all_outputs] -path_delay max -group_path_count 100000 \
        -endpoint_path_count 1 -format full >> $file
    set handle [open $file]
    foreach line [split [read $handle] \n] {
        if {[regexp {^Startpoint: (\S+) \(rising} $line -> name] ||
            [regexp {^(\S+)/\S+\s+(\(\S+\)\s+)?-?[0-9.]+\s+-?[0-9.]+\s+-?[0-9.]+} $line -> name]} {
            set cell [get_cells -quiet $name]
            if {$cell ne "" && ![string match ICG* [get_property $cell ref_name]]} {
                dict set registers $name 1
            }
        }
    }
    close $handle
    file delete $file
    set total 0.0
    set count 0
    foreach pin [all_registers -clock_pins] {
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
        incr count
    }
    set mean [expr {$total / $count}]
    set worst 0.0
    set where {}
    foreach name [dict keys $registers] {
        set pin [get_pins -quiet $name/CLK]
        if {$pin eq ""} {
            set pin [get_pins -quiet $name/clk]
        }
        if {$pin eq ""} {
            continue
        }
        set off [expr {[get_property $pin arrival_max_rise] - $mean}]
        if {abs($off) > abs($worst)} {
            set worst $off
            set where $name
        }
    }
    return [list $mean $worst $where [dict size $registers]]
}

# One line of figures for the run record, and the worst paths of each kind.
proc report_stage {stage} {
    set file $::report_dir/${stage}_summary.txt
    set wns [expr {[sta::worst_slack_cmd max] * 1e12}]
    set tns [expr {[sta::total_negative_slack_cmd max] * 1e12}]
    set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
    lassign [standard_cell_summary] count area
    lassign [worst_clock_slew] slew slew_pin
    lassign [clock_latency_range] early late
    lassign [port_register_skew] mean port_off port_register port_count
    set lines [list \
        [format "stage %s setup WNS %.1f ps TNS %.1f ps hold WNS %.1f ps" $stage $wns $tns $hold] \
        [format "cells %d area %.1f um2" $count $area] \
        [format "clock latency %.1f to %.1f ps, spread %.1f ps" $early $late [expr {$late - $early}]] \
        [format "worst clock slew %.1f ps at %s" $slew $slew_pin] \
        [format "port registers %d, mean arrival %.1f ps, worst %+.1f ps at %s" $port_count $mean $port_off $port_register]]
    set handle [open $file w]
    foreach line $lines {
        puts $line
        puts $handle $line
    }
    close $handle
    foreach corner {SS FF} {
        report_checks -path_delay max -scenes $corner -group_path_count 5 -fields {slew cap fanout} -digits 1 > $::report_dir/${stage}_setup_$corner.txt
        report_checks -path_delay min -scenes $corner -group_path_count 5 -fields {slew cap fanout} -digits 1 > $::report_dir/${stage}_hold_$corner.txt
    }
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $::report_dir/${stage}_electrical.txt
    hold_endpoint_kinds $::report_dir/${stage}_hold_endpoints.txt
}

# Hold-violating endpoints counted by the pin they end on (SI, D, the
# macros' inputs, the gates' enables).
proc hold_endpoint_kinds {file} {
    report_checks -path_delay min -group_path_count 20000 -endpoint_path_count 1 -slack_max 0 -format end > $file
    set handle [open $file]
    set kinds {}
    foreach line [split [read $handle] \n] {
        if {[regexp {^(\S+)/(\S+)\s+(\(\S+\)\s+)?\S+\s+\S+\s+-} $line -> instance pin]} {
            regsub {\[[0-9]+\]$} $pin {} pin
            dict incr kinds $pin
        }
    }
    close $handle
    puts "hold endpoints by pin: $kinds"
}

proc write_stage {stage} {
    write_db $::build_dir/$stage.odb
    puts "wrote $::build_dir/$stage.odb"
}

# CLOCK SLEW REPAIR
# The driver of every clock net with a pin over the target is upsized one
# step. Where it is already the largest and the slow pins are registers'
# clock pins, those pins get a buffer of their own at their centre. Higher
# nets are left as they are, since a buffer there would delay every
# register below. Returns the number of drivers changed.
proc repair_clock_slew {target} {
    set size_ladder {
        BUFx4 BUFx8 BUFx8 BUFx12 BUFx12 BUFx16f BUFx16f BUFx24
        ICGx1 ICGx2 ICGx2 ICGx3 ICGx3 ICGx4 ICGx4 ICGx5
    }
    set slow_loads {}
    foreach name [clock_tree_pins] {
        set pin [get_pins -quiet $name]
        if {$pin eq "" || [get_property $pin slew_max] <= $target} {
            continue
        }
        set iterm [sta::sta_to_db_pin $pin]
        foreach driver [[$iterm getNet] getITerms] {
            if {[$driver isOutputSignal]} {
                dict lappend slow_loads [[$driver getInst] getName] $iterm
            }
        }
    }
    set changed 0
    dict for {name loads} $slow_loads {
        set inst [[level_block] findInst $name]
        regexp {^([A-Za-z0-9]+)_(ASAP7_75t_\w+)$} [[$inst getMaster] getName] -> size flavour
        if {[dict exists $size_ladder $size]} {
            $inst swapMaster [[ord::get_db] findMaster [dict get $size_ladder $size]_$flavour]
            incr changed
            continue
        }
        set leaf 1
        foreach iterm $loads {
            if {![regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
                set leaf 0
            }
        }
        if {!$leaf} {
            continue
        }
        set x 0
        set y 0
        set pins {}
        foreach iterm $loads {
            lassign [inst_center [$iterm getInst]] load_x load_y
            set x [expr {$x + $load_x}]
            set y [expr {$y + $load_y}]
            lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        }
        set count [llength $loads]
        insert_buffer -net [get_nets [[[lindex $loads 0] getNet] getName]] -load_pins $pins \
            -buffer_cell BUFx12_ASAP7_75t_L -location [list [um [expr {$x / $count}]] [um [expr {$y / $count}]]] \
            -buffer_name clock_split -net_name clock_split
        incr changed
    }
    puts "clock slew: [dict size $slow_loads] drivers over $target ps, $changed changed"
    return $changed
}

# DETAILED ROUTE
# A pin without an access point stops the router ten minutes in (DRT-1231),
# often on nets that nothing touched. Their wires are destroyed and the
# router runs once more.
proc detailed_route_retried {route_args} {
    if {![catch {detailed_route {*}$route_args} message]} {
        return
    }
    if {![regexp {DRT-1231} $message]} {
        fail "detailed_route: $message"
    }
    puts "detailed_route stopped: $message"
    foreach {match name} [regexp -all -inline {net (\S+)} $message] {
        set net [[level_block] findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    detailed_route {*}$route_args
}
