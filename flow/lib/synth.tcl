yosys -import
source flow/$::env(LEVEL)/setup.tcl
file mkdir $report_dir

# LIBRARIES
foreach lib [concat $synth_lib_files $synth_macro_libs] {
    read_liberty -lib $lib
}

# ELABORATION
set blackbox_args {}
foreach module $synth_blackboxes { lappend blackbox_args --blackboxed-module $module }
read_slang --top $design -I $rtl_include {*}$blackbox_args {*}$rtl_files
hierarchy -check -top $design

# The elaborated parameters of a black box would reach the netlist, which OpenSTA cannot read. The partition
# is instantiated with its defaults, so they are dropped.
foreach module $synth_blackboxes {
    set names {}
    foreach {line name} [regexp -all -inline -line {^\s*parameter \\(\S+)} [tee -q -s result.string dump t:$module]] {
        lappend names $name
    }
    foreach name [lsort -unique $names] { setparam -unset $name t:$module }
}

# Assertions and prints serve simulation only.
chformal -remove
delete {t:$print}

# GENERIC SYNTHESIS
# The logic stays generic for the one ABC run against the SS Liberty, and carry chains become Kogge-Stone trees,
# since the kit's adder cells are slower than plain gates at SS.
synth -flatten -top $design -noabc -run :fine
synth -top $design -noabc -run fine: -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v

# REGISTER NAMES
# One flip-flop per named bit keeps register names through mapping, so that equivalence pairs them at once.
splitnets
yosys rename -wire t:*DFF*
opt -purge

# FLIP-FLOPS
set dont_use_args {}
foreach cell $dont_use_cells { lappend dont_use_args -dont_use $cell }
set seq_lib [lsearch -inline $synth_lib_files *SEQ*]
dfflibmap -liberty $seq_lib {*}$dont_use_args
opt

# LOGIC
setundef -zero
set constraints $build_dir/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell BUFx2_ASAP7_75t_L"
puts $file "set_load 3.898"
close $file
set liberty_args {}
foreach lib $synth_lib_files { lappend liberty_args -liberty $lib }
abc -D $clock_period {*}$liberty_args {*}$dont_use_args -constr $constraints
splitnets
opt_clean -purge

# TIES AND PASS-THROUGH BUFFERS
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y

# REPORTS
tee -o $report_dir/synth_check.txt check -assert -mapped
tee -o $report_dir/synth_area.txt stat {*}$liberty_args

proc count_cells {args} {
    set found [string trim [tee -q -s result.string select -list {*}$args]]
    return [expr {$found eq "" ? 0 : [llength [split $found \n]]}]
}
set cells [count_cells t:*]
set logic [count_cells t:* t:BUFx* %d t:TIEHI* %d t:TIELO* %d]
set flops [count_cells t:DFF*]
set gates [count_cells t:ICG*]
set blocks [count_cells t:fakeram* t:enc_port %u]
set file [open $report_dir/synth_stat.txt w]
puts $file "design $design"
puts $file "cells $cells"
puts $file "cells_without_buffers_ties $logic"
puts $file "flip_flops $flops"
puts $file "clock_gates $gates"
puts $file "macros $blocks"
close $file
puts "SYNTH $design cells $cells without buffers and ties $logic flip-flops $flops clock gates $gates macros $blocks"

write_verilog -noattr -nohex -nodec $build_dir/1_synth.v
