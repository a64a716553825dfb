source flow/lib/back_end.tcl
open_stage 3_place.odb
read_checked_sdc $sdc_files(func)

# MACRO CLOCK PINS
# The tree builder would give the six SRAMs a macro tree of their own,
# clocked well before the registers. Their clock pins are taken off the net
# here and hung on the register tree once it is built.
set clock_net [[[level_block] findBTerm clk] getNet]
set macro_clocks {}
foreach inst [block_macros] {
    set iterm [$inst findITerm clk]
    if {[$iterm getNet] ne $clock_net} {
        fail "[$inst getName]/clk is not on the port's clock net"
    }
    $iterm disconnect
    lappend macro_clocks $iterm
}

# CLOCK TREE
# BUFx12-class buffers on M4-M6, with the wire estimate on M5 (set_kit_rc).
# Leaf clusters of 8 sinks within 20 um keep the slew at the gates' and
# registers' clock pins low at SS. Dummy loads are left out, since the
# builder cannot find a physical master for any that it picks with two
# corners loaded (CTS-0118).
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list $clock_buffers \
    -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 20 \
    -dont_use_dummy_load -repair_clock_nets

# ROOT BUFFER
# The tree's root buffer stands near the core's centre, about 110 um from
# the pin at the north edge. A buffer at the pin drives that wire, so that
# the port sees one small load. It goes in after the tree, because the
# builder skips a net that already has a clock buffer (CTS-0105).
set clock_pin [lindex [[[level_block] findBTerm clk] getBPins] 0]
set pin_box [$clock_pin getBBox]
set root_x [um [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
set root_y [um [expr {[$pin_box yMin] - [dbu 1.0]}]]
insert_buffer -net clk -buffer_cell BUFx12_ASAP7_75t_L -location [list $root_x $root_y] \
    -buffer_name clock_pin_buffer -net_name clock_pin_net
set pin_buffer [[lindex [[[[level_block] findBTerm clk] getNet] getITerms] 0] getInst]
[[$pin_buffer findITerm Y] getNet] setSigType CLOCK

# Every register sits behind a clock gate, so the nets that feed the gates'
# clock pins are the ungated level of the register tree. Each macro is fed
# from the one of those nets with a gate nearest its clock pin, through two
# buffers, which stand for the gate and the leaf level below it, so that the
# macro is clocked with the registers. Its write data come straight from
# the ports, and the port registers must stay near the mean arrival. The
# builder's balancing buffers (delaybuf) are passed over, since the gates
# behind them are clocked late.
proc gate_feeds {} {
    set feeds {}
    foreach net [[level_block] getNets] {
        set gates {}
        set driven 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driven [expr {![string match delaybuf* [[$iterm getInst] getName]]}]
            } elseif {[[$iterm getMTerm] getName] eq "CLK" && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
                lappend gates [$iterm getInst]
            }
        }
        if {$driven && [llength $gates] > 0} {
            lappend feeds [list $net $gates]
        }
    }
    return $feeds
}

proc add_clock_buffer {master name input x y} {
    set buffer [odb::dbInst_create [level_block] [[ord::get_db] findMaster $master] $name]
    set net [odb::dbNet_create [level_block] ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $net
}

set feeds [gate_feeds]
if {[llength $feeds] == 0} {
    fail "no tree net feeds the clock gates"
}
set handle [open $report_dir/4_cts_macro_clocks.txt w]
foreach iterm $macro_clocks {
    set pin [$iterm getBBox]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set best_distance 1e12
    foreach feed $feeds {
        lassign $feed net gates
        foreach gate $gates {
            lassign [inst_center $gate] x y
            set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
            if {$distance < $best_distance} {
                set best_distance $distance
                set best_net $net
                set best_gate $gate
            }
        }
    }
    set macro_name [[$iterm getInst] getName]
    lassign [inst_center $best_gate] gate_x gate_y
    set first [add_clock_buffer BUFx4_ASAP7_75t_L ${macro_name}_clock_0 $best_net $gate_x $gate_y]
    set second [add_clock_buffer BUFx8_ASAP7_75t_L ${macro_name}_clock_1 $first $pin_x $pin_y]
    $iterm connect $second
    set line [format "%s/clk from %s beside %s, %.1f um" $macro_name \
        [$best_net getName] [$best_gate getName] [um $best_distance]]
    puts $line
    puts $handle $line
}
close $handle
global_connect
repair_clock_nets
detailed_placement

write_stage 4_1_cts

read_built_sdc
free_scan_enable

# CLOCK SLEW
# The builder leaves some leaves with long wires or many gates, up to 80 ps
# at SS, against 60 ps at TT in sign-off.
for {set round 0} {$round < 4} {incr round} {
    estimate_parasitics -placement
    if {[repair_clock_slew 50] == 0} {
        break
    }
}
detailed_placement

# TREE REPORTS
estimate_parasitics -placement
report_clock_skew -setup > $report_dir/4_cts_skew.txt
report_cts -out_file $report_dir/4_cts_tree.txt
report_stage 4_cts_tree

# TIMING REPAIR
# Scan enable reaches every flip-flop and gate. Placement left it unbuffered
# under case analysis, and freed here it gets its buffer tree before the
# router sees it as one net of over 7,000 pins.
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
detailed_placement
optimize_mirroring

# CHECKS
tee -variable placement_report [list check_placement -verbose]
if {[regexp {\[ERROR} $placement_report]} {
    fail "check_placement failed"
}
global_connect
check_supplies

estimate_parasitics -placement
report_stage 4_cts
report_cells $report_dir/4_cts_cells.txt
write_stage 4_cts
