# LEVEL
set design belchen_enc
set build_dir build/belchen_enc
set report_dir $build_dir/reports
set num_threads [expr {[info exists ::env(NUM_THREADS)] ? $::env(NUM_THREADS) : 8}]

# SOURCES
# The partition is hardened, so synthesis reads its ports alone and the top links its abstract and timing views.
set rtl_files [lsort [glob rtl/*.v]]
set rtl_include rtl
set synth_blackboxes {enc_port}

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
set macros {enc_port}
set partition_dir build/enc_port/views
set macro_lef(enc_port) $partition_dir/enc_port.lef
set macro_gds(enc_port) build/enc_port/6_final.gds
foreach corner $corners { set macro_lib(enc_port,$corner) $partition_dir/enc_port_$corner.lib }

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
set clock_period 941
set synth_lib_files [kit_libs LVT SS]
# The SRAM views are read only so that the partition's sources elaborate around its black box.
set synth_macro_libs [list $lib_dir/fakeram_256x128.lib $lib_dir/fakeram7_64x256.lib]

# CONSTRAINTS
set sdc_files(func) constraints/belchen_enc.func.sdc
set sdc_files(shift) constraints/belchen_enc.shift.sdc
