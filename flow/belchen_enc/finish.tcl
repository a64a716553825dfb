source flow/belchen_enc/session.tcl

# The GDS is a step of its own (FINISH_STEP=gds), since it waits for the
# partition's final GDS.
set step [expr {[info exists ::env(FINISH_STEP)] ? $::env(FINISH_STEP) : "final"}]

if {$step eq "final"} {
    # The last repair stage's database (5_3_fix).
    open_top_stage 5_3_fix.odb

    # FILL
    # Plain fillers close every row. Decap cells are left out, since placed
    # after routing they can break spacing to the wires.
    # Both flavours, as in the partition: the placer matches the implant of
    # the neighbours, and with SLVT cells in the strips the LVT fillers alone
    # stop it (DPL-0050, run T1).
    filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
    check_placed
    global_connect
    check_supplies

    # NAMES
    # A net that shares its name with an instance cannot be written as
    # Verilog or read back from the SPEF. Such nets take a suffix.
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
    set physical {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} {
                lappend physical [$master getName]
            }
        }
    }
    write_verilog -remove_cells $physical $build_dir/6_final.v

    # FINAL TIMING
    # One extraction serves both corners, each reading it on its own.
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $build_dir/6_final.spef
    foreach corner {SS FF} {
        read_spef -corner $corner $build_dir/6_final.spef
    }
    read_built_sdc
    report_stage 6_final
    report_cells $report_dir/6_final_cells.txt
    exit
}

# GDS
# The partitions' layout comes from their own final GDS. The SRAMs inside
# them have no layout and stay empty cells.
open_level belchen_enc
if {![file exists $macro_gds(enc_port)]} {
    fail "$macro_gds(enc_port) not found, so the top's GDS is not written"
}
set lyt $build_dir/objects/klayout.lyt
file mkdir [file dirname $lyt]
exec python3 $::env(FLOW_HOME)/util/generate_klayout_tech.py \
    --template $platform_dir/KLayout/asap7.lyt --output $lyt \
    --lef-files $tech_lef {*}$cell_lefs $macro_lef(enc_port) \
    --reference-dir $build_dir
set gds_files [list $platform_dir/gds/asap7sc7p5t_28_L_220121a.gds $platform_dir/gds/asap7sc7p5t_28_SL_220121a.gds $macro_gds(enc_port)]
set ::env(GDS_ALLOW_EMPTY) {fakeram.*}
exec klayout -zz -rd design_name=$design -rd in_def=$build_dir/6_final.def \
    -rd in_files=[join $gds_files " "] -rd seal_file= -rd layer_map= \
    -rd out_file=$build_dir/6_final.gds -rd tech_file=$lyt \
    -rm $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr
puts "wrote $build_dir/6_final.gds"
