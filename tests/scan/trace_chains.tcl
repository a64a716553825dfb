proc fail {message} {
    puts "SCAN FAIL $message"
    exit 1
}

foreach name {SCAN_ODB SCAN_NETLIST SCAN_CHAINS SCAN_REPORT} {
    if {![info exists ::env($name)]} {
        fail "$name is not set"
    }
}
if {![file exists $::env(SCAN_ODB)]} {
    fail "$::env(SCAN_ODB) not found"
}
if {[catch {read_db $::env(SCAN_ODB)} message]} {
    fail "cannot read $::env(SCAN_ODB): $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
    fail "$::env(SCAN_ODB) holds no block"
}
set chains [expr {[info exists ::env(SCAN_CHAIN_COUNT)] ? $::env(SCAN_CHAIN_COUNT) : 8}]

# NETLIST
if {[catch {write_verilog $::env(SCAN_NETLIST)} message]} {
    fail "cannot write the netlist: $message"
}

# TRACE
# Each chain is followed backwards from its scan_out, since every net has one driver.
# Only scan flip-flops, buffers and inverters may lie on a chain.
proc input_pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        return NULL
    }
    return [$iterm getNet]
}

proc net_driver {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [list port [$bterm getName]]
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [list pin $iterm]
        }
    }
    return {}
}

set on_chain [dict create]
set step_limit [expr {[llength [$block getInsts]] + 1}]
set lengths {}
set inverts {}
set report [open $::env(SCAN_REPORT) w]

for {set chain 0} {$chain < $chains} {incr chain} {
    set out_port [$block findBTerm "scan_out\[$chain\]"]
    set in_name "scan_in\[$chain\]"
    if {$out_port eq "NULL" || [$block findBTerm $in_name] eq "NULL"} {
        fail "chain $chain: scan_out\[$chain\] or $in_name missing"
    }
    set net [$out_port getNet]
    set flops {}
    set inversions 0
    set steps 0
    while 1 {
        if {$net eq "NULL"} {
            fail "chain $chain: open input [llength $flops] flops from scan_out"
        }
        if {[incr steps] > $step_limit} {
            fail "chain $chain: loop at net [$net getName]"
        }
        set driver [net_driver $net]
        if {$driver eq {}} {
            fail "chain $chain: net [$net getName] has no driver, [llength $flops] flops from scan_out"
        }
        lassign $driver kind source
        if {$kind eq "port"} {
            if {$source ne $in_name} {
                fail "chain $chain: reaches port $source instead of $in_name"
            }
            break
        }
        set inst [$source getInst]
        set master [[$inst getMaster] getName]
        set pin [[$source getMTerm] getName]
        if {[string match SDFH* $master] && $pin eq "QN"} {
            if {[dict exists $on_chain [$inst getName]]} {
                fail "chain $chain: [$inst getName] is already on chain [dict get $on_chain [$inst getName]]"
            }
            dict set on_chain [$inst getName] $chain
            lappend flops [$inst getName]
            incr inversions
            set net [input_pin_net $inst SI]
        } elseif {[string match BUF* $master]} {
            set net [input_pin_net $inst A]
        } elseif {[string match INV* $master]} {
            incr inversions
            set net [input_pin_net $inst A]
        } else {
            fail "chain $chain: net [$net getName] is driven by [$inst getName] ($master), [llength $flops] flops from scan_out"
        }
    }
    set flops [lreverse $flops]
    lappend lengths [llength $flops]
    lappend inverts [expr {$inversions % 2}]
    puts $report "chain $chain length [llength $flops] inverting [expr {$inversions % 2}] first [lindex $flops 0] last [lindex $flops end]"
    puts "chain $chain: [llength $flops] flops, [expr {$inversions % 2 ? {inverting} : {not inverting}}]"
}

# FULL SCAN
set missing {}
foreach inst [$block getInsts] {
    if {[regexp {^(SDF|DFF|DHL|DLL)} [[$inst getMaster] getName]] && ![dict exists $on_chain [$inst getName]]} {
        lappend missing [$inst getName]
    }
}
foreach name $missing {
    puts $report "off chain $name"
}
close $report
if {[llength $missing] > 0} {
    fail "[llength $missing] flip-flops on no chain, first [lindex $missing 0]"
}

# TESTBENCH PARAMETERS
set handle [open $::env(SCAN_CHAINS) w]
puts $handle "localparam integer CHAINS = $chains;"
set length_words {}
set invert_bits {}
foreach length [lreverse $lengths] invert [lreverse $inverts] {
    lappend length_words "32'd$length"
    append invert_bits $invert
}
puts $handle "localparam \[32*CHAINS-1:0\] CHAIN_LENGTHS = {[join $length_words {, }]};"
puts $handle "localparam \[CHAINS-1:0\] CHAIN_INVERTS = $chains'b$invert_bits;"
close $handle
puts "traced $chains chains, [dict size $on_chain] flip-flops"
