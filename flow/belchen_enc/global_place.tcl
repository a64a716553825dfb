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
estimate_parasitics -placement
report_timing_summary $report_dir/3_1_gpl_timing.txt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $report_dir/3_1_gpl_paths.txt
report_cells $report_dir/3_1_gpl_cells.txt
write_db $build_dir/3_1_gpl.odb
write_def $build_dir/3_1_gpl.def
