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
# The staging and hold registers and their gates are the exception: they
# go with the broadcast registers (CONFIGURATION PATH below).
set ring {}
foreach inst [[level_block] getInsts] {
    set name [$inst getName]
    if {[regexp {^(u_ring_node|u_ring_reset_sync|u_core_reset_ring_sync)\.} $name] && [[$inst getMaster] isSequential]
        && ![regexp {^u_ring_node\.g_(stage|hold)\\?\[} $name]} {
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
# The writer's 266 broadcast registers stay in the middle of the north
# strip, on a lattice 140 um wide, beside the writer's control, whose
# broadcast load enables their gates in the cycle that every cfg_free
# arrives; their nets run to every partition's cfg_wr pins. The lattice
# holds them in the order of the staging register's bit within its word,
# then the word: the ring node's read-back multiplexer takes one bit of
# each of the eight words, and its write word drives the same bit of each,
# so both stay inside one column of the lattice. In the order of the first
# placement (TP8), those 256 read-back inputs converged from the whole
# lattice on the multiplexer, and global routing overflowed there (225
# units at x = 500 to 600 um, with the hold and staging registers seeded
# above their broadcast bits). Their gates are seeded below with the ring
# node's.
proc seed_columns {insts x_low x_high rows} {
    set count [llength $insts]
    set row_count [llength $rows]
    set width [expr {$x_high - $x_low}]
    set height [expr {$row_count * [dbu $::kit_row_height]}]
    set columns [expr {max(1, int(ceil(sqrt($count * double($width) / $height))))}]
    set per_column [expr {int(ceil($count / double($columns)))}]
    set site_width [[[lindex [[level_block] getRows] 0] getSite] getWidth]
    for {set column 0} {$column < $columns} {incr column} {
        set members [lrange $insts [expr {$column * $per_column}] [expr {($column + 1) * $per_column - 1}]]
        set x [expr {$x_low + int(($column + 0.5) * $width / $columns)}]
        set x [expr {$x - ($x % $site_width)}]
        set index 0
        foreach inst $members {
            set row [lindex $rows [expr {int(($index + 0.5) * $row_count / double([llength $members]))}]]
            $inst setOrient [lindex $row 1]
            $inst setLocation $x [lindex $row 0]
            $inst setPlacementStatus FIRM
            incr index
        }
    }
}

# Synthesis names a register after its bit and its cell type: the commit
# fields' hold bits are reset registers ($_SDFF_PN0_).
proc named_inst {base} {
    foreach suffix {{$_DFF_P_} {$_SDFF_PN0_}} {
        foreach name [list $base$suffix [string map {[ \\[ ] \\]} $base$suffix]] {
            set inst [[level_block] findInst $name]
            if {$inst ne "NULL"} {
                return $inst
            }
        }
    }
    fail "no register $base"
}
proc broadcast_register {bit} {
    return [named_inst [format {u_cfg_writer.g_broadcast[%d].broadcast_bits_n[%d]} [expr {$bit / 54}] [expr {$bit % 54}]]]
}

set broadcast {}
for {set index 0} {$index < 32} {incr index} {
    for {set word 0} {$word < 8} {incr word} {
        lappend broadcast [broadcast_register [expr {$word * 32 + $index}]]
    }
}
for {set bit 256} {$bit < 266} {incr bit} {
    lappend broadcast [broadcast_register $bit]
}
seed_columns $broadcast [expr {$centre - [dbu 70.0]}] [expr {$centre + [dbu 70.0]}] $north_rows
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
# CONFIGURATION PATH
# Bit j of the broadcast is loaded from bit j of the ring node's hold
# register, which is loaded from bit j of its staging register (j < 256;
# bits 256 to 273 come from the commit message). With the staging and hold
# registers in the west column, the 274 hold nets ran east along the north
# strip to the broadcast registers beside the 266 broadcast nets that run
# to every partition, and the 540 met at the west edge of the broadcast
# lattice: global routing kept its last overflow there, at x = 500 to
# 550 um (TP7 with M8 in range). Each bit's hold and staging registers are
# therefore seeded in the rows just above its broadcast register, so that
# only the staging's 32-bit write word, the commit fields, the enables and
# the 32-bit read-back leave the strip's middle for the west column. They
# are ring_clk registers with a 5 ns period; the ring tree gives the strip
# its own tap. Their gates and the broadcast gates are seeded in the
# strip's top row, each at the centre of its registers; the mask bits (266
# to 273) go beside the writer's control, which takes them.
proc seed_above {inst anchor offset rows} {
    set location [$anchor getLocation]
    set row_index -1
    for {set index 0} {$index < [llength $rows]} {incr index} {
        if {[lindex $rows $index 0] == [lindex $location 1]} {
            set row_index $index
        }
    }
    if {$row_index < 0} {
        fail "[$anchor getName] is not on a north-strip row"
    }
    set row [lindex $rows [expr {($row_index + $offset) % [llength $rows]}]]
    $inst setOrient [lindex $row 1]
    $inst setLocation [lindex $location 0] [lindex $row 0]
    $inst setPlacementStatus FIRM
}
set path_seeded {}
for {set bit 0} {$bit < 266} {incr bit} {
    set anchor [broadcast_register $bit]
    set hold [named_inst [format {u_ring_node.g_hold[%d].hold_bits[%d]} [expr {$bit / 55}] [expr {$bit % 55}]]]
    seed_above $hold $anchor 1 $north_rows
    lappend path_seeded $hold
    if {$bit < 256} {
        set staging [named_inst [format {u_ring_node.g_stage[%d].stage_bits_n[%d]} [expr {$bit / 32}] [expr {$bit % 32}]]]
        seed_above $staging $anchor 2 $north_rows
        lappend path_seeded $staging
    }
}
set mask {}
for {set bit 266} {$bit < 274} {incr bit} {
    lappend mask [named_inst [format {u_ring_node.g_hold[%d].hold_bits[%d]} [expr {$bit / 55}] [expr {$bit % 55}]]]
}
set upper_rows [lrange $north_rows [expr {[llength $north_rows] / 2}] end]
seed_lattice $mask [expr {$control_centre - [dbu 6.0]}] [expr {$control_centre + [dbu 6.0]}] $upper_rows
lappend path_seeded {*}$mask
foreach {pattern} {{^u_ring_node\.g_stage\\?\[\d+\\?\]\.u_stage_gate} {^u_ring_node\.g_hold\\?\[\d+\\?\]\.u_hold_gate} {^u_cfg_writer\.g_broadcast\\?\[\d+\\?\]\.u_broadcast_gate}} {
    foreach inst [[level_block] getInsts] {
        if {![regexp $pattern [$inst getName]] || ![[$inst getMaster] isSequential]} {
            continue
        }
        set gated [[$inst findITerm GCLK] getNet]
        set total_x 0
        set count 0
        foreach iterm [$gated getITerms] {
            set sink [$iterm getInst]
            if {$sink ne $inst && [$sink getPlacementStatus] eq "FIRM"} {
                set total_x [expr {$total_x + [lindex [$sink getLocation] 0]}]
                incr count
            }
        }
        if {$count == 0} {
            fail "gate [$inst getName] has no seeded register"
        }
        set x [expr {$total_x / $count}]
        set x [expr {$x - ($x % $site_width)}]
        set row [lindex $north_rows [expr {[llength $north_rows] - 1}]]
        $inst setOrient [lindex $row 1]
        $inst setLocation $x [lindex $row 0]
        $inst setPlacementStatus FIRM
        lappend path_seeded $inst
    }
}
lappend seeded {*}$path_seeded
set line [format "configuration path: %d staging and hold registers and gates seeded beside the broadcast" [llength $path_seeded]]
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
