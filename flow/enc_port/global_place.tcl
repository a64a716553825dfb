source flow/lib/pnr.tcl
open_level enc_port

read_db $build_dir/2_floorplan.odb
read_level_liberty SS
read_checked_sdc $sdc_files(func)
set_kit_rc
apply_dont_use
check_constrained $report_dir/3_1_check_setup.txt

# CHECKS
if {[check_macros] > 0} {
    fail "illegal macro placement"
}
check_supplies

# SCAN SWAP
scan_swap scan_en
global_connect
if {[count_unconnected_supply] > 0} {
    fail "[count_unconnected_supply] supply pins are not connected after the scan swap"
}

# GLOBAL PLACEMENT
global_placement -timing_driven -density 0.60
estimate_parasitics -placement
report_timing_summary $report_dir/3_1_gpl_timing.txt
report_cells $report_dir/3_1_gpl_cells.txt
write_db $build_dir/3_1_gpl.odb
