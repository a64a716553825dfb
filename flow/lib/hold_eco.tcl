# HOLD ECO ON THE ROUTED DATABASE
# The last hold misses after routed repair are mended by hold buffers alone.
# Clock nets keep their wires, so that the skew that the repair round saw
# stays: the full reroute after repair (5_2_repair) moved the clock wires
# and, with them, hold by up to 18 ps. Every other signal wire is routed
# again from the updated guides. Routed incrementally, with only the
# touched nets and then the nets around each stopping pin destroyed, the
# router stopped at DRT-1231 three times running, each time on another
# flip-flop of the delay line (R6 trial).
proc hold_eco {stage margin route_args} {
    set before_cells {}
    foreach inst [[level_block] getInsts] {
        dict set before_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    set before_nets {}
    foreach net [[level_block] getNets] {
        dict set before_nets [$net getName] [llength [$net getITerms]]
    }

    global_route -start_incremental
    repair_timing -hold -hold_margin $margin -setup_margin $::setup_margin

    # New cells are legalised with one free site either side, the others stay.
    set changed_cells {}
    foreach inst [[level_block] getInsts] {
        set name [$inst getName]
        set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
        if {[dict exists $before_cells $name] && [dict get $before_cells $name] eq $now} {
            if {[$inst getPlacementStatus] eq "PLACED"} {
                $inst setPlacementStatus LOCKED
            }
        } else {
            lappend changed_cells $inst
        }
    }
    if {[llength $changed_cells] == 0} {
        global_route -end_incremental
        puts "hold ECO: no cell changed"
        return 0
    }
    set_placement_padding -left 1 -right 1 -instances [get_cells [lmap inst $changed_cells {$inst getName}]]
    detailed_placement
    set_placement_padding -global -left 0 -right 0
    foreach inst [[level_block] getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus PLACED
        }
    }
    tee -variable placement_report [list check_placement -verbose]
    if {[regexp {\[ERROR} $placement_report]} {
        fail "check_placement failed"
    }
    global_connect

    # The nets whose pins changed, counted for the log.
    set dirty {}
    foreach inst $changed_cells {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set dirty [$net getName] $net
            }
        }
    }
    foreach net [[level_block] getNets] {
        set name [$net getName]
        if {![$net isSpecial] && (![dict exists $before_nets $name] || [dict get $before_nets $name] != [llength [$net getITerms]])} {
            dict set dirty $name $net
        }
    }
    set destroyed 0
    foreach net [[level_block] getNets] {
        if {![$net isSpecial] && [$net getSigType] ne "CLOCK" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr destroyed
        }
    }
    puts "hold ECO: [llength $changed_cells] cells changed, [dict size $dirty] nets touched, $destroyed signal nets lose their wires"
    global_route -end_incremental -congestion_report_file $::report_dir/${stage}_congestion.rpt

    detailed_route_cleared [list {*}$route_args -output_drc $::report_dir/${stage}_drc.rpt]
    set antenna_violations [check_antennas -report_file $::report_dir/${stage}_antennas.txt]
    if {$antenna_violations > 0} {
        fail "$antenna_violations antenna violations"
    }
    return [llength $changed_cells]
}

# Should a pin still have no access point (DRT-1231), the wires of every
# net on a cell within 3 um of it, and of every net whose pins span it,
# are destroyed, clock nets excepted, and the router runs again, up to
# four times in all.
proc detailed_route_cleared {route_args} {
    set reach [dbu 3.0]
    for {set attempt 1} {$attempt <= 4} {incr attempt} {
        set output_file $::report_dir/detailed_route_output.txt
        if {![catch {tee -file $output_file [list detailed_route {*}$route_args]} message]} {
            return
        }
        if {![regexp {DRT-1231} $message]} {
            fail "detailed_route: $message"
        }
        set handle [open $output_file]
        set route_output [read $handle]
        close $handle
        set pins [regexp -all -inline {Pin (\S+)/(\S+) does not have access point} $route_output]
        if {[llength $pins] == 0} {
            fail "detailed_route stopped at DRT-1231 without naming a pin"
        }
        set windows {}
        foreach {match instance pin} $pins {
            set inst [[level_block] findInst $instance]
            if {$inst eq "NULL"} {
                fail "DRT-1231 names $instance, which is not in the database"
            }
            set box [$inst getBBox]
            lappend windows [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
        }
        set cleared {}
        foreach inst [[level_block] getInsts] {
            set box [$inst getBBox]
            foreach window $windows {
                lassign $window x0 y0 x1 y1
                if {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1} {
                    foreach iterm [$inst getITerms] {
                        set net [$iterm getNet]
                        if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ne "CLOCK"} {
                            dict set cleared [$net getName] $net
                        }
                    }
                    break
                }
            }
        }
        foreach net [[level_block] getNets] {
            if {[$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $cleared [$net getName]]} {
                continue
            }
            if {[$net getSigType] eq "CLOCK"} {
                continue
            }
            set span [$net getTermBBox]
            foreach window $windows {
                lassign $window x0 y0 x1 y1
                if {[$span xMax] >= $x0 && [$span xMin] <= $x1 && [$span yMax] >= $y0 && [$span yMin] <= $y1} {
                    dict set cleared [$net getName] $net
                    break
                }
            }
        }
        set destroyed 0
        dict for {name net} $cleared {
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                incr destroyed
            }
        }
        puts "detailed_route stopped (run $attempt) at [expr {[llength $pins] / 3}] pins without access points: $destroyed nets around them lose their wires"
    }
    fail "detailed_route stopped four times on pins without access points"
}
