# LEVEL
set design enc_port
set build_dir build/enc_port
set report_dir $build_dir/reports
set num_threads [expr {[info exists ::env(NUM_THREADS)] ? $::env(NUM_THREADS) : 8}]

# SOURCES
set rtl_files [lsort [glob rtl/*.v]]
set rtl_include rtl
set synth_blackboxes {}

# KIT
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
source flow/lib/kit.tcl
set dont_use_cells [dont_use_patterns flow/lib/dont_use.txt]

# CORNERS
set corners {SS TT FF}
set corner_role(SS) slow
set corner_role(TT) typical
set corner_role(FF) fast

# MACROS
# Both SRAMs ship a typical view only, so every corner reads the same Liberty and the SDC derates it by 10%.
set macros {fakeram_256x128 fakeram7_64x256}
foreach macro $macros {
    set macro_lef($macro) $platform_dir/lef/$macro.lef
    foreach corner $corners { set macro_lib($macro,$corner) $lib_dir/$macro.lib }
}

# LIBRARIES
# The RVT buffer library is read for the ports' driving cell alone.
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
foreach corner $corners {
    set lib_files($corner) [concat [kit_libs LVT $corner] [kit_libs SLVT $corner]]
    lappend lib_files($corner) [lindex [kit_libs RVT $corner] 1]
    foreach macro $macros { lappend lib_files($corner) $macro_lib($macro,$corner) }
}

# SYNTHESIS
# Flip-flops and logic map to LVT at the slow corner. SLVT is left to timing repair.
set clock_period 941
set synth_lib_files [kit_libs LVT SS]
set synth_macro_libs [lmap macro $macros { set macro_lib($macro,SS) }]

# CONSTRAINTS
set sdc_files(func) constraints/enc_port.func.sdc
set sdc_files(shift) constraints/enc_port.shift.sdc
