# Loads the spliced DEF of an ECO route (flow/lib/eco_route.tcl) and writes
# it as the stage's database. The supply connection rules live in the
# database, not in the DEF, so they are made again as in the floorplan.
source flow/lib/pnr.tcl
open_level $::env(LEVEL)
read_level_lefs
read_def $::env(ECO_DEF_IN)
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set block [ord::get_db_block]
set open 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        incr open
    }
}
if {$open > 0} {
    fail "ECO load: $open nets with two pins or more have no wire"
}
write_db $::env(ECO_DB_OUT)
puts "ECO load: [llength [$block getNets]] nets, none open, written to $::env(ECO_DB_OUT)"
