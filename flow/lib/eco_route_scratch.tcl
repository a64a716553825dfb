# ECO ROUTING IN A SCRATCH SESSION (flow/lib/eco_route.tcl)
# Reads the held layout from its DEF (ECO_DEF_IN), where the nets to route
# have no wires. Every other routed signal net becomes a special net whose
# shapes stand as fixed wiring, so that the router sees them as obstacles
# and routes the open nets alone; a detailed_route on the routed top
# otherwise works through the whole die (T1: 43 minutes for its first
# pass, 17,429 violations). A held net with a shape on M1 to M3 within
# ECO_REACH_UM of a cell listed in ECO_CELLS is routed again as well, so
# that a new cell's pins keep their access. The routed open nets go out
# as DEF (ECO_DEF_OUT) with their names in ECO_NETS_OUT; special nets of
# the design (supplies) stay special.
source flow/lib/pnr.tcl
open_level $::env(LEVEL)
read_level_lefs
read_def $::env(ECO_DEF_IN)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Cells whose neighbourhood is released.
set windows {}
set reach [expr {round($::env(ECO_REACH_UM) * $dbu)}]
set handle [open $::env(ECO_CELLS)]
foreach name [split [string trim [read $handle]] "\n"] {
    if {$name eq ""} {
        continue
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        fail "ECO cell $name not in the DEF"
    }
    set box [$inst getBBox]
    lappend windows [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
        [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
}
close $handle

# Windows in buckets of 20 um by x, for the overlap test.
set bucket [expr {20 * $dbu}]
set buckets {}
foreach window $windows {
    lassign $window x0 y0 x1 y1
    for {set b [expr {$x0 / $bucket}]} {$b <= $x1 / $bucket} {incr b} {
        dict lappend buckets $b $window
    }
}
proc in_window {x0 y0 x1 y1} {
    global buckets bucket
    for {set b [expr {$x0 / $bucket}]} {$b <= $x1 / $bucket} {incr b} {
        if {![dict exists $buckets $b]} {
            continue
        }
        foreach window [dict get $buckets $b] {
            lassign $window wx0 wy0 wx1 wy1
            if {$x1 >= $wx0 && $x0 <= $wx1 && $y1 >= $wy0 && $y0 <= $wy1} {
                return 1
            }
        }
    }
    return 0
}

set low_layers {M1 M2 M3 V1 V2}
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set held 0
set released 0
set open 0
set held_shapes 0
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            incr open
        }
        continue
    }
    # Read the wire's shapes once: release the net where a low shape
    # meets a window, else keep the shapes for the special wire.
    set rects {}
    set release 0
    $paths begin $wire
    while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            set kind tech
            if {$via eq "NULL"} {
                set via [$shape getVia]
                set kind block
            }
            lassign [$shape getViaXY] x y
            lappend rects [list via $kind $via $x $y]
            if {!$release && [llength $windows] > 0} {
                set vname [[$via getBottomLayer] getName]
                if {$vname in $low_layers && [in_window $x $y $x $y]} {
                    set release 1
                }
            }
        } else {
            set layer [$shape getTechLayer]
            set x0 [$shape xMin]
            set y0 [$shape yMin]
            set x1 [$shape xMax]
            set y1 [$shape yMax]
            lappend rects [list rect $layer $x0 $y0 $x1 $y1]
            if {!$release && [llength $windows] > 0 && [$layer getName] in $low_layers && [in_window $x0 $y0 $x1 $y1]} {
                set release 1
            }
        }
    }
    }
    if {$release} {
        odb::dbWire_destroy $wire
        incr released
        continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    foreach item $rects {
        if {[lindex $item 0] eq "via"} {
            lassign $item - kind via x y
            odb::dbSBox_create $swire $via $x $y NONE
        } else {
            lassign $item - layer x0 y0 x1 y1
            odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 NONE
        }
        incr held_shapes
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
}
puts "ECO scratch: $held nets held as special wiring ($held_shapes shapes), $released released beside [llength $windows] cells, $open open nets"

# The nets to route: every regular net with two pins or more.
set routed {}
foreach net [$block getNets] {
    if {![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend routed [$net getName]
    }
}
set handle [open $::env(ECO_NETS_OUT) w]
puts $handle [join $routed "\n"]
close $handle
if {[llength $routed] == 0} {
    fail "ECO scratch: no net to route"
}

# Layers as in the level's route stage.
set_routing_layers -signal $::env(ECO_SIGNAL_LAYERS) -clock $::env(ECO_CLOCK_LAYERS)
global_route -congestion_iterations 30 -allow_congestion
set_routing_layers -signal $::env(ECO_SIGNAL_ROUTE_LAYERS) -clock $::env(ECO_CLOCK_LAYERS)
detailed_route -output_drc $::env(ECO_DRC) -droute_end_iter 64 -verbose 1
set handle [open $::env(ECO_DRC)]
set markers [regexp -all -line {^violation type} [read $handle]]
close $handle
puts "ECO scratch: [llength $routed] nets routed, $markers violations left"
if {$markers > 0} {
    fail "ECO scratch: $markers routing violations left ($::env(ECO_DRC))"
}
write_def $::env(ECO_DEF_OUT)
