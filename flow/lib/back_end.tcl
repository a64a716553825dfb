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
