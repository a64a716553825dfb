source flow/lib/pnr.tcl
open_level belchen_enc

read_db $build_dir/2_floorplan.odb
read_level_liberty SS
read_checked_sdc $sdc_files(func)
set_kit_rc
# The top's straps on M8 and M9 have no resistance in the platform.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1
apply_dont_use
check_constrained $report_dir/3_1_check_setup.txt $sdc_files(func)

# SCAN SWAP
# The swap replaces the flops' instances, which drops every exception that
# names them, so the SDC is read again after it.
scan_swap scan_en
global_connect
if {[count_unconnected_supply] > 0} {
    fail "[count_unconnected_supply] supply pins are not connected after the scan swap"
}
read_checked_sdc $sdc_files(func)

# CORE RESET SYNCHRONISER
# The central core reset serves the configuration writer, whose broadcast
# gates stand along the whole north strip, and the snapshot logic. Its
# last stage is fixed at the centre of the north strip rather than beside
# the reset pin at the west end. Each port has its own synchroniser, which
# the placer puts beside that port's slices.
set stage [[level_block] findInst {u_core_reset_sync.stage2$_DFF_P_}]
if {$stage eq "NULL"} {
    fail "no core reset synchroniser stage"
}
set row_top [[[[level_block] findInst u_port0] getBBox] yMax]
set core_top [[[level_block] getCoreArea] yMax]
set centre [expr {([[[level_block] getDieArea] xMin] + [[[level_block] getDieArea] xMax]) / 2}]
set best_row {}
foreach row [[level_block] getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $row_top && [$box xMin] < $centre && [$box xMax] > $centre} {
        if {$best_row eq {} || abs([$box yMin] - ($row_top + $core_top) / 2) < abs([[$best_row getBBox] yMin] - ($row_top + $core_top) / 2)} {
            set best_row $row
        }
    }
}
if {$best_row eq {}} {
    fail "no north-strip row at the centre"
}
set site_width [[$best_row getSite] getWidth]
set row_box [$best_row getBBox]
set width [[$stage getMaster] getWidth]
set x [expr {[$row_box xMin] + (($centre - [$row_box xMin]) / $site_width) * $site_width}]
# The first place clear of the taps in that row.
for {set tries 0} {$tries < 100} {incr tries} {
    set clear 1
    foreach inst [[level_block] getInsts] {
        set box [$inst getBBox]
        if {$inst ne $stage && [$box yMin] == [$row_box yMin] && [$box xMin] < $x + $width && [$box xMax] > $x} {
            set clear 0
            break
        }
    }
    if {$clear} {
        break
    }
    set x [expr {$x + $site_width}]
}
$stage setOrient [$best_row getOrient]
$stage setLocation $x [$row_box yMin]
$stage setPlacementStatus FIRM
puts [format "core reset synchroniser at %.3f %.3f um" [um $x] [um [$row_box yMin]]]

# CHECKS
if {[check_macros] > 0} {
    fail "illegal partition placement"
}
check_supplies

# GLOBAL PLACEMENT
global_placement -timing_driven -density 0.60

# PORT COUNTERS
# Left free, the placer drew the counters of every port towards the middle
# of the north strip, where the shared read bus and the snapshot strobes
# meet (TC8: ports 4 to 7 centred at x = 468 to 520 um), and the strip's
# wiring there overflowed global routing over partitions 2 and 3 (TG2,
# TG3). Each port's counter flip-flops are therefore seeded in the north
# strip over their own partition, on an even lattice in the order of that
# placement, and held there while the rest is placed again around them;
# they are released before legalisation. The output events (out_frame,
# out_bytes) stay with the counters: seeded in the south strip beside
# out_ready (TP3), the registered event missed by 74 ps on its way north
# into the 32-bit adders, while out_ready itself reaches the north strip
# over its own partition within its budget (TP2).
proc strip_rows {y_low y_high} {
    set rows {}
    foreach row [[level_block] getRows] {
        set box [$row getBBox]
        if {[$box yMin] >= $y_low && [$box yMax] <= $y_high} {
            lappend rows [list [$box yMin] [$row getOrient]]
        }
    }
    return [lsort -unique -integer -index 0 $rows]
}

proc seed_lattice {flops x_low x_high rows} {
    set count [llength $flops]
    if {$count == 0} {
        return
    }
    set row_count [llength $rows]
    set width [expr {$x_high - $x_low}]
    set height [expr {$row_count * [dbu $::kit_row_height]}]
    set columns [expr {max(1, int(ceil(sqrt($count * double($width) / $height))))}]
    set per_column [expr {int(ceil($count / double($columns)))}]
    set by_x [lsort -integer -index 1 [lmap flop $flops {list $flop {*}[inst_center $flop]}]]
    set site [[lindex [[level_block] getRows] 0] getSite]
    set site_width [$site getWidth]
    for {set column 0} {$column < $columns} {incr column} {
        set members [lrange $by_x [expr {$column * $per_column}] [expr {($column + 1) * $per_column - 1}]]
        set members [lsort -integer -index 2 $members]
        set x [expr {$x_low + int(($column + 0.5) * $width / $columns)}]
        set x [expr {$x - ($x % $site_width)}]
        set index 0
        foreach entry $members {
            set row [lindex $rows [expr {int(($index + 0.5) * $row_count / double([llength $members]))}]]
            set flop [lindex $entry 0]
            $flop setOrient [lindex $row 1]
            $flop setLocation $x [lindex $row 0]
            $flop setPlacementStatus FIRM
            incr index
        }
    }
}

set core [[level_block] getCoreArea]
set row_top [[[[level_block] findInst u_port0] getBBox] yMax]
set north_rows [strip_rows $row_top [$core yMax]]
set seeded {}
set handle [open $report_dir/3_1_counter_seeds.txt w]
for {set index 0} {$index < 8} {incr index} {
    set box [[[level_block] findInst u_port$index] getBBox]
    set north {}
    foreach inst [[level_block] getInsts] {
        if {[string match "u_counters${index}.*" [$inst getName]] && [[$inst getMaster] isSequential]} {
            lappend north $inst
        }
    }
    if {[llength $north] == 0} {
        fail "no counter flip-flops of port $index"
    }
    set margin [dbu 2.0]
    seed_lattice $north [expr {[$box xMin] + $margin}] [expr {[$box xMax] - $margin}] $north_rows
    lappend seeded {*}$north
    set line "port $index counters: [llength $north] flip-flops seeded in the north strip"
    puts $line
    puts $handle $line
}

# RING NODE
# The ring node talks to the ring ports on the west edge and hands its hold
# registers to the writer's broadcast registers. Left free, it spread from
# the ring ports to x = 548 um (TC8, TP1), and its tree's skew across that
# span broke hold by 362 ps. Seeded in the middle of the north strip (TP2,
# TP5), it added about 190 of its own nets to the 650 or so that cross the
# strip there, and global routing overflowed at x = 500 to 650 um. Seeded
# in the south strip (TP6), its 300 or so nets to the north strip found no
# way over the partitions: global routing gives them no capacity on M7
# there and sends every such net through a channel. Its flip-flops and the
# ring-side synchronisers are therefore seeded in the west column, as the
# floorplan intends, where their own wiring runs up and down the column and
# only the hold registers (274 bits), the read bus and a few handshakes
# run east along the north strip.
set ring {}
foreach inst [[level_block] getInsts] {
    if {[regexp {^(u_ring_node|u_ring_reset_sync|u_core_reset_ring_sync)\.} [$inst getName]] && [[$inst getMaster] isSequential]} {
        lappend ring $inst
    }
}
if {[llength $ring] == 0} {
    fail "no ring node flip-flops"
}
set column_right [expr {[[[[level_block] findInst u_port0] getBBox] xMin] - [dbu 2.0]}]
set column_rows {}
foreach row [[level_block] getRows] {
    set box [$row getBBox]
    if {[$box xMin] < $column_right} {
        lappend column_rows [list [$box yMin] [$row getOrient]]
    }
}
set column_rows [lsort -unique -integer -index 0 $column_rows]
seed_lattice $ring [expr {[$core xMin] + [dbu 1.0]}] $column_right $column_rows
lappend seeded {*}$ring
set line [format "ring node: %d flip-flops seeded in the west column, x %.1f to %.1f um" [llength $ring] [um [expr {[$core xMin] + [dbu 1.0]}]] [um $column_right]]
puts $line
puts $handle $line

set die [[level_block] getDieArea]
set centre [expr {([$die xMin] + [$die xMax]) / 2}]

# BROADCAST
# The writer's 266 broadcast registers and their clock gates stay in the
# middle of the north strip, on a lattice 140 um wide, beside the writer's
# control, whose broadcast load enables the gates in the cycle that every
# cfg_free arrives; their nets run to every partition's cfg_wr pins.
set broadcast {}
foreach inst [[level_block] getInsts] {
    if {[string match u_cfg_writer.g_broadcast* [$inst getName]] && [[$inst getMaster] isSequential]} {
        lappend broadcast $inst
    }
}
if {[llength $broadcast] == 0} {
    fail "no broadcast flip-flops"
}
seed_lattice $broadcast [expr {$centre - [dbu 70.0]}] [expr {$centre + [dbu 70.0]}] $north_rows
lappend seeded {*}$broadcast
set line [format "broadcast: %d flip-flops seeded in the north strip from x %.1f to %.1f um" [llength $broadcast] [um [expr {$centre - [dbu 70.0]}]] [um [expr {$centre + [dbu 70.0]}]]]
puts $line
puts $handle $line

# WRITER CONTROL
# The writer's finish, wait and strobe registers take every partition's
# cfg_free in one cycle through an eight-way AND, and drive every
# partition's cfg_wr_en. Spread with the ring node (TP5), they missed by
# 183 ps from u_port0; they are seeded as one small block, 12 um wide, in
# the lower half of the north strip, midway between the cfg_free pins of
# partitions 0 and 7.
set control {}
foreach inst [[level_block] getInsts] {
    set name [$inst getName]
    if {[string match u_cfg_writer.* $name] && ![string match u_cfg_writer.g_broadcast* $name] && [[$inst getMaster] isSequential]} {
        lappend control $inst
    }
}
if {[llength $control] == 0} {
    fail "no writer control flip-flops"
}
set ends {}
foreach index {0 7} {
    set iterm [[[level_block] findInst u_port$index] findITerm cfg_free]
    if {$iterm eq "NULL"} {
        fail "no u_port$index/cfg_free"
    }
    set box [$iterm getBBox]
    lappend ends [expr {([$box xMin] + [$box xMax]) / 2}]
}
set control_centre [expr {([lindex $ends 0] + [lindex $ends 1]) / 2}]
set lower_rows [lrange $north_rows 0 [expr {[llength $north_rows] / 2 - 1}]]
seed_lattice $control [expr {$control_centre - [dbu 6.0]}] [expr {$control_centre + [dbu 6.0]}] $lower_rows
lappend seeded {*}$control
set line [format "writer control: %d flip-flops seeded in the north strip at x %.1f um" [llength $control] [um $control_centre]]
puts $line
puts $handle $line
close $handle
# The strips are about a fifth full, so the second placement spreads the
# cells to 45% at most and inflates them where its congestion estimate
# runs high; at 60% the middle of the north strip packed its M2 and M3
# solid (TP2).
global_placement -timing_driven -routability_driven -density 0.45
foreach inst $seeded {
    $inst setPlacementStatus PLACED
}
estimate_parasitics -placement
report_timing_summary $report_dir/3_1_gpl_timing.txt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $report_dir/3_1_gpl_paths.txt
report_cells $report_dir/3_1_gpl_cells.txt
write_db $build_dir/3_1_gpl.odb
write_def $build_dir/3_1_gpl.def
