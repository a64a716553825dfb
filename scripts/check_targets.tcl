source flow/lib/pnr.tcl

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc fail {message} {
    puts "TARGETS FAIL $message"
    exit 1
}

set levels {enc_port belchen_enc}
set databases(enc_port) [setting TARGETS_PARTITION_DB build/enc_port/6_final.odb]
set databases(belchen_enc) [setting TARGETS_TOP_DB build/belchen_enc/6_final.odb]
set report_dir [setting TARGETS_REPORT_DIR build/checks/targets]

# DRIVER
# Each level is read in an openroad session of its own, one after the other.
if {![info exists ::env(TARGETS_LEVEL)]} {
    foreach level $levels {
        if {![file isfile $databases($level)]} {
            fail "$databases($level) not found"
        }
    }
    file mkdir $report_dir
    set openroad_command [setting TARGETS_OPENROAD openroad]
    set time_limit [setting TARGETS_TIME_LIMIT 1800]
    set figures {}
    set misses {}
    foreach level $levels {
        set summary $report_dir/$level.summary
        set log $report_dir/$level.log
        file delete -force $summary $log
        set ::env(TARGETS_LEVEL) $level
        set status [catch {exec timeout $time_limit $openroad_command -no_init -threads 2 -exit [info script] >& $log} message]
        unset ::env(TARGETS_LEVEL)
        if {$status} {
            set verdict {}
            if {[file exists $log]} {
                set handle [open $log]
                regexp -line {^TARGETS FAIL .*$} [read $handle] verdict
                close $handle
            }
            if {$verdict ne {}} {
                fail "$level: [string range $verdict 13 end]"
            }
            if {[lindex $::errorCode 0] eq "CHILDSTATUS" && [lindex $::errorCode 2] == 124} {
                fail "$level timed out after $time_limit s, see $log"
            }
            fail "$level: session ended without a verdict ([string trim $message]), see $log"
        }
        if {![file exists $summary]} {
            fail "$level wrote no summary, see $log"
        }
        set handle [open $summary]
        set result [read $handle]
        close $handle
        if {![dict exists $result figures] || ![dict exists $result misses] || [llength [dict get $result figures]] == 0} {
            fail "$level: cannot read $summary"
        }
        lappend figures "$level: [join [dict get $result figures] {, }]"
        foreach miss [dict get $result misses] {
            lappend misses "$level: $miss"
        }
    }
    if {[llength $misses] > 0} {
        fail "[join $misses {; }]; see $report_dir"
    }
    puts "TARGETS PASS [join $figures {; }]"
    exit 0
}

# SESSION
set level $::env(TARGETS_LEVEL)
if {$level ni $levels} {
    fail "unknown level $level"
}
set database $databases($level)
if {![file isfile $database]} {
    fail "$database not found"
}
read_db $database
set block [level_block]
if {$block eq "NULL" || [$block getName] ne $level} {
    fail "$database holds no $level"
}
set die [$block getDieArea]
set core [$block getCoreArea]
set figures {}
set misses {}

proc miss {message} {
    lappend ::misses $message
}

proc figure {text} {
    lappend ::figures $text
}

# SLVT SHARE
# Fill, decap and tap cells are no logic and are not counted.
set cells 0
set slvt 0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
        continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt
    }
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
if {$cells == 0} {
    fail "no standard cells in $database"
}
set slvt_share [expr {100.0 * $slvt / $cells}]
figure [format "SLVT %.1f%% of %d cells" $slvt_share $cells]
if {$slvt_share > 25.0} {
    miss [format "SLVT on %.1f%% of the cells, more than 25%%" $slvt_share]
}

# PARTITION
if {$level eq "enc_port"} {

    # Utilisation
    # The floorplan is sized as (standard cells + macros) / core area, so
    # the routed partition is held to 48% by the same formula, with 2
    # points either way. Fill, decap and tap cells are left out, while the
    # cells that the clock tree and repair add after placement count.
    set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
    set utilisation [expr {100.0 * ($cell_area + [macro_area]) / $core_area}]
    figure [format "utilisation %.1f%% (cells %.1f um2, macros %.1f um2, core %.1f um2)" \
        $utilisation $cell_area [macro_area] $core_area]
    if {abs($utilisation - 48.0) > 2.0} {
        miss [format "utilisation %.1f%%, outside 48 +- 2%%" $utilisation]
    }

    # Supply pins on M6
    set supply_pins 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] ni {POWER GROUND}} {
            continue
        }
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                incr supply_pins
                set layer [$box getTechLayer]
                if {[$layer getName] ne "M6"} {
                    miss "supply pin [$bterm getName] on [$layer getName], not M6"
                }
            }
        }
    }
    if {$supply_pins == 0} {
        miss "no supply pins"
    }
    figure "$supply_pins supply pin shapes"
}

# TOP
if {$level eq "belchen_enc"} {

    # Outline
    # About 5:1 is taken as 5% either way.
    set ratio [expr {double([$die dx]) / [$die dy]}]
    figure [format "outline %.1f x %.1f um, %.2f:1" [um [$die dx]] [um [$die dy]] $ratio]
    if {$ratio < 4.75 || $ratio > 5.25} {
        miss [format "outline ratio %.2f:1, outside 4.75 to 5.25" $ratio]
    }

    # Partitions
    # Eight in one row, with channels of at most 8 um between neighbours.
    set partitions {}
    foreach inst [block_macros] {
        if {[[$inst getMaster] getName] eq "enc_port"} {
            lappend partitions [list [[$inst getBBox] xMin] $inst]
        }
    }
    if {[llength $partitions] != 8} {
        miss "[llength $partitions] partitions, expected 8"
    }
    set previous {}
    set widest 0.0
    foreach pair [lsort -integer -index 0 $partitions] {
        set inst [lindex $pair 1]
        set box [$inst getBBox]
        if {$previous ne {}} {
            if {[$box yMin] != [$previous yMin] || [$box yMax] != [$previous yMax]} {
                miss "partition [$inst getName] is not in the row"
            }
            set channel [um [expr {[$box xMin] - [$previous xMax]}]]
            set widest [expr {max($widest, $channel)}]
            if {$channel > 8.0 || $channel < 0} {
                miss [format "channel of %.2f um west of [$inst getName]" $channel]
            }
        }
        set previous $box
    }
    figure [format "%d partitions in a row, channels up to %.2f um" [llength $partitions] $widest]

    # Pin sides
    # Each ready pin stands with its own stream (in_ready north, out_ready
    # south), over the partition pin that it connects to.
    set sides {
        {^in_}                                     north
        {^clk$}                                    north
        {^out_}                                    south
        {^ring_}                                   west
        {^(rst_n|scan_en|test_mode|scan_in\[|scan_out\[)} west
    }
    set signal_pins 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        incr signal_pins
        set name [$bterm getName]
        set expected {}
        foreach {pattern side} $sides {
            if {[regexp $pattern $name]} {
                set expected $side
                break
            }
        }
        set box [$bterm getBBox]
        if {[llength [$bterm getBPins]] == 0} {
            set side unplaced
        } elseif {[$box yMax] == [$die yMax]} {
            set side north
        } elseif {[$box yMin] == [$die yMin]} {
            set side south
        } elseif {[$box xMin] == [$die xMin]} {
            set side west
        } elseif {[$box xMax] == [$die xMax]} {
            set side east
        } else {
            set side inside
        }
        if {$side ne $expected} {
            miss "pin $name on the $side edge, expected [expr {$expected eq {} ? {no pin} : $expected}]"
        }
    }
    if {$signal_pins == 0} {
        fail "no signal pins in $database"
    }
    figure "$signal_pins signal pins"

    # Power layers
    # Signal layers are judged by the sign-off's routing check. Here both
    # supplies must run on M8 and M9.
    set power_straps {}
    foreach net {VDD VSS} {
        set supply [$block findNet $net]
        if {$supply eq "NULL"} {
            miss "no supply net $net"
            continue
        }
        set layers {}
        foreach swire [$supply getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia]} {
                    lappend layers [[$box getTechLayer] getName]
                }
            }
        }
        foreach layer {M8 M9} {
            set straps [llength [lsearch -all -exact $layers $layer]]
            lappend power_straps "$net $straps on $layer"
            if {$straps == 0} {
                miss "$net has no straps on $layer"
            }
        }
    }
    figure "straps [join $power_straps {, }]"
}

# SUMMARY
file mkdir $report_dir
set handle [open $report_dir/$level.txt w]
puts $handle "targets of $level in $database"
foreach line $figures {
    puts $handle "  $line"
}
foreach line $misses {
    puts $handle "MISS $line"
}
close $handle
set handle [open $report_dir/$level.summary w]
puts $handle [list figures $figures misses $misses]
close $handle
puts "$level: [join $figures {, }]"
foreach line $misses {
    puts "MISS $line"
}
