source flow/lib/back_end.tcl
open_level enc_port
set corner $::env(CORNER)
set view_dir $build_dir/views
file mkdir $view_dir

read_db $build_dir/6_final.odb
read_level_liberty $corner
set_kit_rc

# CONSTRAINTS
# The top drives the ports itself, so the view is written from a copy of the
# SDC without set_driving_cell. write_timing_model would otherwise count the
# port's driving cell into every arc, clock included.
set handle [open $sdc_files(func)]
set text [read $handle]
close $handle
set view_sdc $view_dir/enc_port.views.sdc
set handle [open $view_sdc w]
puts -nonewline $handle [regsub -all -line {^\s*set_driving_cell .*$} $text ""]
close $handle
set ::clock_tree_built 1
read_checked_sdc $view_sdc

# PARASITICS
# Extraction alone leaves the timer without the wires, so the SPEF is read
# back before the model is written (cfg_free's clock to output at SS was
# 362 ps without it and 517 ps with it).
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $view_dir/enc_port_$corner.spef
read_spef $view_dir/enc_port_$corner.spef

# TIMING VIEW
write_timing_model -library_name enc_port_$corner -cell_name enc_port $view_dir/enc_port_$corner.lib

# ABSTRACT AND NETLIST
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/enc_port.lef
    set physical {}
    foreach master [[lindex [[ord::get_db] getLibs] 0] getMasters] {
        if {[regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} {
            lappend physical [$master getName]
        }
    }
    write_verilog -remove_cells $physical $view_dir/enc_port.v
}
