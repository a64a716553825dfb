source flow/lib/pnr.tcl
open_level enc_port
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set view_dir $build_dir/views
file mkdir $view_dir

read_db $build_dir/3_place.odb
read_level_liberty $corner

# TIMING VIEW
# The top drives the ports itself, so the SDC is read without its port
# drivers, which write_timing_model would add to every arc.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
read_checked_sdc $sdc_files(func)
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell
set_kit_rc
estimate_parasitics -placement
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name enc_port_$corner -cell_name enc_port $view_dir/enc_port_$corner.lib

# ABSTRACT
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/enc_port.lef
}
