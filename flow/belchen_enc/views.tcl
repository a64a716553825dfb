source flow/lib/back_end.tcl
open_level belchen_enc
set corner $::env(CORNER)
set stage [expr {[info exists ::env(VIEWS_STAGE)] ? $::env(VIEWS_STAGE) : "6_final"}]
set view_dir $build_dir/[expr {$stage eq "7_eco" ? "views_eco" : "views"}]
file mkdir $view_dir

# The ECO top holds the partition's ECO views.
if {$stage eq "7_eco"} {
    set eco_lib build/enc_port/views_eco/enc_port_$corner.lib
    set index [lsearch -exact $lib_files($corner) $macro_lib(enc_port,$corner)]
    if {$index < 0 || ![file exists $eco_lib]} {
        fail "partition ECO view $eco_lib not found"
    }
    set lib_files($corner) [lreplace $lib_files($corner) $index $index $eco_lib]
}

read_db $build_dir/$stage.odb
read_level_liberty $corner
set_kit_rc

# CONSTRAINTS
# The chip drives the ports, so the view is written from a copy of the SDC
# without set_driving_cell, which write_timing_model would otherwise count
# into every arc, clock included.
set handle [open $sdc_files(func)]
set text [read $handle]
close $handle
set view_sdc $view_dir/belchen_enc.views.sdc
set handle [open $view_sdc w]
puts -nonewline $handle [regsub -all -line {^\s*set_driving_cell .*$} $text ""]
close $handle

# PARASITICS
# The stage's own extraction: the kit's rules for the frozen top, the late
# kit's for the ECO. The SDC is read after it, so that the budgets count
# from the register nearest the extracted mean arrival (route.tcl).
if {![file exists $build_dir/$stage.spef]} {
    fail "$build_dir/$stage.spef not found"
}
read_spef $build_dir/$stage.spef
set ::clock_tree_built 1
read_checked_sdc $view_sdc

# TIMING VIEW
write_timing_model -library_name belchen_enc_$corner -cell_name belchen_enc $view_dir/belchen_enc_$corner.lib

# ABSTRACT, NETLIST, PARASITICS AND CONSTRAINTS
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/belchen_enc.lef
    set physical {}
    foreach master [[lindex [[ord::get_db] getLibs] 0] getMasters] {
        if {[regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} {
            lappend physical [$master getName]
        }
    }
    write_verilog -remove_cells $physical $view_dir/belchen_enc.v
    file copy -force $build_dir/$stage.spef $view_dir/belchen_enc.spef
    foreach mode {func shift} {
        file copy -force $sdc_files($mode) $view_dir/belchen_enc.$mode.sdc
    }
}
