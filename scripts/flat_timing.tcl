proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc fail {message} {
    puts "FLAT FAIL $message"
    exit 1
}

proc require_file {path} {
    if {![file isfile $path] || [file size $path] == 0} {
        fail "$path not found or empty"
    }
}

# Runs a command, captures what it prints, and fails on any warning or
# error whose text matches none of the allowed patterns.
proc run_checked {label command {allowed {}}} {
    sta::redirect_string_begin
    set status [catch {uplevel #0 $command} result]
    set text [sta::redirect_string_end]
    puts -nonewline $text
    if {$status} {
        fail "$label: $result"
    }
    set unexpected {}
    foreach line [split $text \n] {
        if {![regexp {^(Warning|Error)} $line]} {
            continue
        }
        set known 0
        foreach pattern $allowed {
            if {[regexp $pattern $line]} {
                set known 1
                break
            }
        }
        if {!$known} {
            lappend unexpected $line
        }
    }
    if {[llength $unexpected] > 0} {
        fail "$label: [llength $unexpected] unexpected messages, first: [lindex $unexpected 0]"
    }
    return $text
}

set modes {func shift}
set corners {SS FF}
set report_dir [setting FLAT_REPORT_DIR build/checks/flat]
set top_netlist [setting FLAT_TOP_NETLIST build/belchen_enc/6_final.v]
set top_spef [setting FLAT_TOP_SPEF build/belchen_enc/6_final.spef]
set partition_netlist [setting FLAT_PARTITION_NETLIST build/enc_port/views/enc_port.v]
set partition_spef [setting FLAT_PARTITION_SPEF build/enc_port/6_final.spef]
set flat_sdc constraints/belchen_enc.flat.sdc
set partitions 8

# DRIVER
# Each mode and corner is timed in an sta session of its own, because a
# session with several corners can mix their clock latencies. The
# sessions run one after the other.
if {![info exists ::env(FLAT_SESSION)]} {
    foreach path [list $top_netlist $top_spef $partition_netlist $partition_spef $flat_sdc] {
        require_file $path
    }
    foreach mode $modes {
        require_file constraints/belchen_enc.$mode.sdc
    }
    if {![info exists ::env(FLOW_HOME)]} {
        fail "FLOW_HOME is not set, so the kit's Liberty files cannot be found"
    }
    file mkdir $report_dir
    set sta_command [setting FLAT_STA sta]
    set time_limit [setting FLAT_TIME_LIMIT 3600]
    set script [info script]

    set table {}
    foreach mode $modes {
        foreach corner $corners {
            set name ${mode}_$corner
            set summary $report_dir/$name.summary
            set log $report_dir/$name.log
            file delete -force $summary $log
            puts "flat timing $mode $corner"
            set ::env(FLAT_SESSION) "$mode $corner"
            set status [catch {exec timeout $time_limit $sta_command -threads 2 -no_init -exit $script >& $log} message]
            unset ::env(FLAT_SESSION)
            if {$status} {
                set verdict {}
                if {[file exists $log]} {
                    set handle [open $log]
                    regexp -line {^FLAT FAIL .*$} [read $handle] verdict
                    close $handle
                }
                if {$verdict ne {}} {
                    fail "$mode $corner: [string range $verdict 10 end]"
                }
                if {[lindex $::errorCode 0] eq "CHILDSTATUS" && [lindex $::errorCode 2] == 124} {
                    fail "$mode $corner timed out after $time_limit s, see $log"
                }
                fail "$mode $corner: session ended without a verdict ([string trim $message]), see $log"
            }
            if {![file exists $summary]} {
                fail "$mode $corner wrote no summary, see $log"
            }
            set handle [open $summary]
            set figures [read $handle]
            close $handle
            foreach key {setup_wns_ps setup_tns_ps hold_wns_ps skew_min_ps skew_max_ps boundary_paths} {
                if {![dict exists $figures $key] || ![string is double -strict [dict get $figures $key]]} {
                    fail "$mode $corner: no $key in $summary"
                }
            }
            foreach key {setup_start setup_end hold_start hold_end} {
                if {![dict exists $figures $key]} {
                    fail "$mode $corner: no $key in $summary"
                }
            }
            lappend table [list $mode $corner $figures]
        }
    }

    # VERDICT
    set handle [open $report_dir/summary.txt w]
    puts $handle [format "%-6s %-6s %10s %12s %10s %22s  %s" mode corner "setup ps" "TNS ps" "hold ps" "boundary skew ps" "worst setup and hold paths"]
    set failed {}
    set worst_setup {}
    set worst_hold {}
    set skew_low {}
    set skew_high {}
    foreach row $table {
        lassign $row mode corner figures
        dict with figures {}
        puts $handle [format "%-6s %-6s %10.1f %12.1f %10.1f %10.1f to %8.1f  %s -> %s" \
            $mode $corner $setup_wns_ps $setup_tns_ps $hold_wns_ps $skew_min_ps $skew_max_ps $setup_start $setup_end]
        puts $handle [format "%71s  %s -> %s" "" $hold_start $hold_end]
        if {$setup_wns_ps < 0} {
            lappend failed [format "setup %.1f ps in %s %s" $setup_wns_ps $mode $corner]
        }
        if {$hold_wns_ps < 0} {
            lappend failed [format "hold %.1f ps in %s %s" $hold_wns_ps $mode $corner]
        }
        if {$worst_setup eq {} || $setup_wns_ps < [lindex $worst_setup 0]} {
            set worst_setup [list $setup_wns_ps "$mode $corner"]
        }
        if {$worst_hold eq {} || $hold_wns_ps < [lindex $worst_hold 0]} {
            set worst_hold [list $hold_wns_ps "$mode $corner"]
        }
        set skew_low [expr {$skew_low eq {} ? $skew_min_ps : min($skew_low, $skew_min_ps)}]
        set skew_high [expr {$skew_high eq {} ? $skew_max_ps : max($skew_high, $skew_max_ps)}]
    }
    close $handle
    set figures [format "setup WNS %.1f ps (%s), hold WNS %.1f ps (%s), slice-to-partition skew %.1f to %.1f ps" \
        {*}$worst_setup {*}$worst_hold $skew_low $skew_high]
    if {[llength $failed] > 0} {
        fail "[join $failed {, }]; $figures; see $report_dir/summary.txt"
    }
    puts "FLAT PASS $figures over [join $modes /] x [join $corners /]"
    exit 0
}

# SESSION
lassign $::env(FLAT_SESSION) mode corner
if {$mode ni $modes || $corner ni $corners} {
    fail "unknown session '$::env(FLAT_SESSION)'"
}
set name ${mode}_$corner

# Libraries
# LVT and SLVT cells, the RVT buffers of the ports' driving cell and the
# SRAMs. The partition's own timing views are never read: its netlist
# stands in their place.
source flow/lib/kit.tcl
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set libraries [concat [kit_libs LVT $corner] [kit_libs SLVT $corner]]
lappend libraries [lindex [kit_libs RVT $corner] 1]
lappend libraries $platform_dir/lib/NLDM/fakeram_256x128.lib $platform_dir/lib/NLDM/fakeram7_64x256.lib
define_corners $corner
foreach library $libraries {
    require_file $library
    run_checked "reading $library" [list read_liberty -corner $corner $library] {{^Warning 1212: .* timing group from output port}}
}

# Netlists
# Physical-only cells have no Liberty and become empty black boxes.
run_checked "reading $top_netlist" [list read_verilog $top_netlist]
run_checked "reading $partition_netlist" [list read_verilog $partition_netlist]
run_checked "linking belchen_enc" {link_design belchen_enc} {{^Warning 198: .* module (FILLER|TAPCELL|DECAP)[A-Za-z0-9_]* not found}}
for {set index 0} {$index < $partitions} {incr index} {
    if {[llength [get_cells -quiet u_port$index/*]] == 0} {
        fail "u_port$index holds no cells: the partition netlist was not linked in"
    }
}

# Parasitics
run_checked "reading $top_spef" [list read_spef $top_spef]
for {set index 0} {$index < $partitions} {incr index} {
    run_checked "reading $partition_spef into u_port$index" [list read_spef -path u_port$index $partition_spef]
}

# Only pins that drive no load, such as unused SRAM read bits, may lack
# parasitics.
set annotation [run_checked "parasitic annotation" {report_parasitic_annotation -report_unannotated}]
if {![regexp {Found ([0-9]+) unannotated drivers\.\n(.*)Found ([0-9]+) partially unannotated drivers\.} $annotation -> unannotated listed partial]} {
    fail "cannot read the parasitic annotation report"
}
set missing {}
foreach line [split [string trim $listed] \n] {
    set pin [get_pins -quiet [string trim $line]]
    if {$pin eq {}} {
        set pin [get_ports -quiet [string trim $line]]
    }
    if {$pin eq {}} {
        fail "cannot read the parasitic annotation line '$line'"
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne {} && [get_pins -quiet -of_objects $net -filter "direction == input"] ne {}} {
        lappend missing [string trim $line]
    }
}
if {[llength [split [string trim $listed] \n]] != $unannotated && $unannotated > 0} {
    fail "the parasitic annotation report lists [llength [split [string trim $listed] \n]] of $unannotated drivers"
}
if {[llength $missing] > 0 || $partial > 0} {
    fail "[llength $missing] drivers without and $partial with partial parasitics, first: [lindex $missing 0]"
}

# Constraints
# The top's SDC names the partitions' configuration pins as endpoints of
# its multicycle paths. In the flat netlist they are hierarchical pins,
# which OpenSTA rejects as endpoints, so exactly those warnings are
# expected here and the flat SDC adds the same exceptions with -through.
set clock_tree_built 1
set partition_endpoint {^Warning 1551: .* 'u_port[0-7]/cfg_wr_(data|index|target)\[[0-9]+\]' is not a valid endpoint\.$}
run_checked "reading constraints/belchen_enc.$mode.sdc" [list read_sdc constraints/belchen_enc.$mode.sdc] \
    [list $partition_endpoint {^Warning 1010: No common period was found between clocks clk and ring_clk}]
run_checked "reading $flat_sdc" [list read_sdc $flat_sdc]
set_propagated_clock [all_clocks]

# SLACK
set setup_wns [sta::worst_slack_cmd max]
set setup_tns [sta::total_negative_slack_cmd max]
set hold_wns [sta::worst_slack_cmd min]
foreach check {setup hold} min_max {max min} {
    set worst [find_timing_paths -path_delay $min_max -group_path_count 1 -sort_by_slack]
    if {[llength $worst] == 0} {
        fail "no constrained $check path"
    }
    set worst_path [[lindex $worst 0] path]
    set ${check}_start [get_full_name [[$worst_path start_path] pin]]
    set ${check}_end [get_full_name [$worst_path pin]]
}

file mkdir $report_dir
sta::redirect_file_begin $report_dir/$name.rpt
puts "flat timing, mode $mode, corner $corner"
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap input_pins} -digits 1
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {slew cap input_pins} -digits 1
sta::redirect_file_end

# BOUNDARY SKEW
# Every path between a port slice register of the top and a register,
# clock gate or SRAM inside a partition, with the clock arrival at both
# ends, each the mean of its early and late arrival.
proc clock_arrival {instance} {
    set name [get_full_name $instance]
    if {![info exists ::arrivals($name)]} {
        set clock_pin [get_pins -quiet -of_objects $instance -filter "is_clock == 1"]
        if {[llength $clock_pin] != 1} {
            fail "no single clock pin on $name"
        }
        set early [get_property $clock_pin arrival_min_rise]
        set late [get_property $clock_pin arrival_max_rise]
        if {![string is double -strict $early] || ![string is double -strict $late]} {
            fail "no clock arrival at [get_full_name $clock_pin]"
        }
        set ::arrivals($name) [expr {($early + $late) / 2}]
    }
    return $::arrivals($name)
}

set slice_registers {}
foreach register [all_registers -cells] {
    if {[string match u_in_slice* [get_full_name $register]] || [string match u_out_slice* [get_full_name $register]]} {
        lappend slice_registers $register
    }
}
set boundary_pins [get_pins -quiet u_port*/*]
if {[llength $slice_registers] == 0 || [llength $boundary_pins] == 0} {
    fail "no slice registers or partition pins found"
}
# The pairs are collected before any arrival is asked for, since a
# property query can update the timing and leave the path objects stale.
set pairs {}
foreach direction {into out_of} {
    if {$direction eq "into"} {
        set ends [find_timing_paths -path_delay max -from $slice_registers -through $boundary_pins \
            -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
    } else {
        set ends [find_timing_paths -path_delay max -through $boundary_pins -to $slice_registers \
            -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
    }
    foreach path_end $ends {
        set path [$path_end path]
        set start [[[$path start_path] pin] instance]
        set end [[$path pin] instance]
        if {$start eq "NULL" || $end eq "NULL"} {
            continue
        }
        if {[string match u_port* [get_full_name $start]] != [string match u_port* [get_full_name $end]]} {
            lappend pairs [list $start $end]
        }
    }
}

set skews {}
set handle [open $report_dir/$name.skew w]
puts $handle "clock arrival in ps at the launching and capturing instance, mode $mode, corner $corner"
puts $handle [format "%9s %9s %9s  %s" launch capture skew path]
foreach pair $pairs {
    lassign $pair start end
    set launch [clock_arrival $start]
    set capture [clock_arrival $end]
    set skew [expr {$capture - $launch}]
    lappend skews $skew
    puts $handle [format "%9.1f %9.1f %9.1f  %s -> %s" $launch $capture $skew [get_full_name $start] [get_full_name $end]]
}
close $handle
if {[llength $skews] == 0} {
    fail "no path between the port slices and the partitions"
}

# SUMMARY
set handle [open $report_dir/$name.summary w]
puts $handle [list setup_wns_ps [format %.1f [expr {$setup_wns * 1e12}]]]
puts $handle [list setup_tns_ps [format %.1f [expr {$setup_tns * 1e12}]]]
puts $handle [list hold_wns_ps [format %.1f [expr {$hold_wns * 1e12}]]]
puts $handle [list setup_start $setup_start]
puts $handle [list setup_end $setup_end]
puts $handle [list hold_start $hold_start]
puts $handle [list hold_end $hold_end]
puts $handle [list skew_min_ps [format %.1f [tcl::mathfunc::min {*}$skews]]]
puts $handle [list skew_max_ps [format %.1f [tcl::mathfunc::max {*}$skews]]]
puts $handle [list boundary_paths [llength $skews]]
close $handle
puts [format "flat %s %s: setup %.1f ps, TNS %.1f ps, hold %.1f ps, %d boundary paths" \
    $mode $corner [expr {$setup_wns * 1e12}] [expr {$setup_tns * 1e12}] [expr {$hold_wns * 1e12}] [llength $skews]]
