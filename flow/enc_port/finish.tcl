source flow/lib/back_end.tcl
open_stage 5_4_fix.odb
read_built_sdc

# FILL
# Plain fillers close every row, in both flavours, since the placer matches
# the implant of the neighbours. Decap cells are left out, since placed
# after routing they can break spacing to the wires.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
tee -variable placement_report [list check_placement -verbose]
if {[regexp {\[ERROR} $placement_report]} {
    fail "check_placement failed"
}
global_connect
check_supplies
if {[check_macros] > 0} {
    fail "illegal macro placement"
}

# NAMES
# A net that shares its name with an instance cannot be written as
# Verilog, which the netlist checks read. Such nets take a suffix.
set renamed 0
foreach net [[level_block] getNets] {
    if {![$net isSpecial] && [[level_block] findInst [$net getName]] ne "NULL"} {
        $net rename [$net getName]_net
        incr renamed
    }
}
puts "renamed $renamed nets that shared an instance's name"

# DATABASE AND DEF
# Both go out before extraction, which drops the router's patches.
write_stage 6_final
write_def $build_dir/6_final.def

# FINAL TIMING
# One extraction serves both corners, since the kit has one set of rules,
# but each corner reads it on its own so that neither keeps the other's
# annotation.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef
foreach corner {SS FF} {
    read_spef -corner $corner $build_dir/6_final.spef
}
report_stage 6_final
report_cells $report_dir/6_final_cells.txt

# GDS
# The layer map and LEF paths come from the platform's KLayout technology,
# with the LEFs named relative to the DEF's folder, which the DEF reader
# resolves them from.
set lyt $build_dir/objects/klayout.lyt
file mkdir [file dirname $lyt]
exec python3 $::env(FLOW_HOME)/util/generate_klayout_tech.py \
    --template $platform_dir/KLayout/asap7.lyt --output $lyt \
    --lef-files $tech_lef {*}$cell_lefs {*}[lmap macro $macros { set macro_lef($macro) }] \
    --reference-dir $build_dir
set gds_files [list $platform_dir/gds/asap7sc7p5t_28_L_220121a.gds $platform_dir/gds/asap7sc7p5t_28_SL_220121a.gds]
# The SRAMs have no layout, so they stay empty cells in the stream.
set ::env(GDS_ALLOW_EMPTY) {fakeram.*}
exec klayout -zz -rd design_name=$design -rd in_def=$build_dir/6_final.def \
    -rd in_files=[join $gds_files " "] -rd seal_file= -rd layer_map= \
    -rd out_file=$build_dir/6_final.gds -rd tech_file=$lyt \
    -rm $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr
puts "wrote $build_dir/6_final.gds"
