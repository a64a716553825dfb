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
