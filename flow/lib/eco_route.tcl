# ECO ROUTING OF THE CHANGED NETS ALONE (TRIAL, NOT IN THE FLOW)
# No stage sources this file. Its one trial, on R8's routed partition with
# 31 cells' nets opened (93 nets, and 1,995 released beside them), left
# 7,471 violations after the router's first pass and 1,421 after its
# second, 11 minutes each on 3 threads, mostly shorts and end-of-line
# keep-outs against the held wiring, and was stopped (T3 record,
# runs/belchen_enc_route5.rst).
# The session has placed its new and changed cells and destroyed the wires
# of every net whose pins changed. The layout goes out as DEF, a scratch
# session (flow/lib/eco_route_scratch.tcl) holds every other routed net as
# fixed special wiring and routes the open nets, scripts/def_splice.py puts
# their wiring into the held DEF, and a loading session
# (flow/lib/eco_route_load.tcl) writes the routed database to out_db. The
# calling session ends after this, since its database is out of date.
proc eco_route_changed {stage changed_cells out_db} {
    set dir $::build_dir/eco_route/$stage
    file delete -force $dir
    file mkdir $dir
    write_def $dir/held.def
    set handle [open $dir/cells.txt w]
    puts $handle [join [lmap inst $changed_cells {$inst getName}] "\n"]
    close $handle

    set ::env(LEVEL) $::design
    set ::env(ECO_DEF_IN) $dir/held.def
    set ::env(ECO_CELLS) $dir/cells.txt
    set ::env(ECO_REACH_UM) 1.0
    set ::env(ECO_NETS_OUT) $dir/routed_nets.txt
    set ::env(ECO_DRC) $dir/drc.rpt
    set ::env(ECO_DEF_OUT) $dir/routed.def
    set ::env(ECO_SIGNAL_LAYERS) $::eco_signal_layers
    set ::env(ECO_SIGNAL_ROUTE_LAYERS) $::eco_signal_route_layers
    set ::env(ECO_CLOCK_LAYERS) $::eco_clock_layers
    puts "ECO route: scratch session, log $dir/scratch.log"
    if {[catch {exec openroad -no_init -exit flow/lib/eco_route_scratch.tcl > $dir/scratch.log 2>@1} message]} {
        fail "ECO route: the scratch session failed ($dir/scratch.log): [exec tail -n 5 $dir/scratch.log]"
    }
    puts [exec grep {^ECO scratch} $dir/scratch.log]
    if {[catch {exec python3 scripts/def_splice.py $dir/held.def $dir/routed.def $dir/routed_nets.txt $dir/spliced.def} message]} {
        fail "ECO route: splicing failed: $message"
    }
    puts $message
    set ::env(ECO_DEF_IN) $dir/spliced.def
    set ::env(ECO_DB_OUT) $out_db
    if {[catch {exec openroad -no_init -exit flow/lib/eco_route_load.tcl > $dir/load.log 2>@1} message]} {
        fail "ECO route: loading the spliced DEF failed ($dir/load.log): [exec tail -n 5 $dir/load.log]"
    }
    puts [exec grep {^ECO load} $dir/load.log]
}
