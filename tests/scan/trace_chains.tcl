proc fail {message} {
    puts "SCAN FAIL $message"
    exit 1
}

foreach name {SCAN_ODB SCAN_NETLIST SCAN_CHAINS SCAN_REPORT} {
    if {![info exists ::env($name)]} {
        fail "$name is not set"
    }
}
set chains [expr {[info exists ::env(SCAN_CHAIN_COUNT)] ? $::env(SCAN_CHAIN_COUNT) : 8}]

# DATABASES
# The partition database is read beside the traced one, so that the chains
# inside each enc_port macro are counted from the partition itself.
proc check_readable {path} {
    if {![file exists $path]} {
        fail "$path not found"
    }
}

check_readable $::env(SCAN_ODB)
if {[catch {read_db $::env(SCAN_ODB)} message]} {
    fail "cannot read $::env(SCAN_ODB): $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
    fail "$::env(SCAN_ODB) holds no block"
}

set partition_block NULL
set partitions {}
if {[info exists ::env(SCAN_PARTITION_ODB)]} {
    check_readable $::env(SCAN_PARTITION_ODB)
    set partition_db [odb::dbDatabase_create]
    if {[catch {odb::read_db $partition_db $::env(SCAN_PARTITION_ODB)} message]} {
        fail "cannot read $::env(SCAN_PARTITION_ODB): $message"
    }
    if {[$partition_db getChip] eq "NULL" || [[$partition_db getChip] getBlock] eq "NULL"} {
        fail "$::env(SCAN_PARTITION_ODB) holds no block"
    }
    set partition_block [[$partition_db getChip] getBlock]
    if {![info exists ::env(SCAN_PARTITIONS)]} {
        fail "SCAN_PARTITIONS is not set"
    }
    set partitions $::env(SCAN_PARTITIONS)
    foreach name $partitions {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            fail "no partition instance $name"
        }
        if {[[$inst getMaster] getName] ne [$partition_block getName]} {
            fail "$name is a [[$inst getMaster] getName], the partition database holds [$partition_block getName]"
        }
    }
}

# NETLIST
if {[catch {write_verilog $::env(SCAN_NETLIST)} message]} {
    fail "cannot write the netlist: $message"
}

# TRACE
# Each chain is followed backwards from its scan_out, since every net has one
# driver. Only scan flip-flops, buffers, inverters and the partition macros
# may lie on a chain. A macro is stepped over from its scan_out[k] pin to its
# scan_in[k] pin and adds the length and polarity of the partition's chain k.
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

proc trace_chain {block chain macro_chains} {
    set design [$block getName]
    set out_port [$block findBTerm "scan_out\[$chain\]"]
    set in_name "scan_in\[$chain\]"
    if {$out_port eq "NULL" || [$block findBTerm $in_name] eq "NULL"} {
        fail "$design chain $chain: scan_out\[$chain\] or $in_name missing"
    }
    set net [$out_port getNet]
    set flops {}
    set crossed {}
    set macro_length 0
    set inversions 0
    set steps 0
    set step_limit [expr {[llength [$block getInsts]] + 1}]
    while 1 {
        set position "[llength $flops] flops and [llength $crossed] partitions from scan_out"
        if {$net eq "NULL"} {
            fail "$design chain $chain: open input $position"
        }
        if {[incr steps] > $step_limit} {
            fail "$design chain $chain: loop at net [$net getName]"
        }
        set driver [net_driver $net]
        if {$driver eq {}} {
            fail "$design chain $chain: net [$net getName] has no driver, $position"
        }
        lassign $driver kind source
        if {$kind eq "port"} {
            if {$source ne $in_name} {
                fail "$design chain $chain: reaches port $source instead of $in_name"
            }
            break
        }
        set inst [$source getInst]
        set master [[$inst getMaster] getName]
        set pin [[$source getMTerm] getName]
        if {[string match SDFH* $master] && $pin eq "QN"} {
            if {[dict exists $::on_chain [$inst getName]]} {
                fail "$design chain $chain: [$inst getName] is already on chain [dict get $::on_chain [$inst getName]]"
            }
            dict set ::on_chain [$inst getName] $chain
            lappend flops [$inst getName]
            incr inversions
            set net [input_pin_net $inst SI]
        } elseif {[string match BUF* $master]} {
            set net [input_pin_net $inst A]
        } elseif {[string match INV* $master]} {
            incr inversions
            set net [input_pin_net $inst A]
        } elseif {[[$inst getMaster] isBlock]} {
            if {$pin ne "scan_out\[$chain\]" || ![dict exists $macro_chains $chain]} {
                fail "$design chain $chain: net [$net getName] is driven by [$inst getName]/$pin ($master), $position"
            }
            lassign [dict get $macro_chains $chain] length inverting
            incr macro_length $length
            incr inversions $inverting
            lappend crossed [$inst getName]
            set net [input_pin_net $inst "scan_in\[$chain\]"]
        } else {
            fail "$design chain $chain: net [$net getName] is driven by [$inst getName] ($master), $position"
        }
    }
    return [list [lreverse $flops] [lreverse $crossed] $macro_length [expr {$inversions % 2}]]
}

# Every flip-flop of the block must sit on one of its chains.
proc check_full_scan {block report} {
    set missing {}
    foreach inst [$block getInsts] {
        if {[regexp {^(SDF|DFF|DHL|DLL)} [[$inst getMaster] getName]] && ![dict exists $::on_chain [$inst getName]]} {
            lappend missing [$inst getName]
        }
    }
    foreach name $missing {
        puts $report "[$block getName] off chain $name"
    }
    if {[llength $missing] > 0} {
        close $report
        fail "[$block getName]: [llength $missing] flip-flops on no chain, first [lindex $missing 0]"
    }
}

set report [open $::env(SCAN_REPORT) w]

# PARTITION CHAINS
set macro_chains [dict create]
if {$partition_block ne "NULL"} {
    set ::on_chain [dict create]
    for {set chain 0} {[$partition_block findBTerm "scan_out\[$chain\]"] ne "NULL"} {incr chain} {
        lassign [trace_chain $partition_block $chain {}] flops crossed macro_length inverting
        dict set macro_chains $chain [list [llength $flops] $inverting]
        puts $report "[$partition_block getName] chain $chain length [llength $flops] inverting $inverting"
        puts "[$partition_block getName] chain $chain: [llength $flops] flops, [expr {$inverting ? {inverting} : {not inverting}}]"
    }
    check_full_scan $partition_block $report
}

# OWN CHAINS
# A chain that the partition also has must pass its instances in the given
# order, and any other chain must pass none.
set ::on_chain [dict create]
set lengths {}
set inverts {}
for {set chain 0} {$chain < $chains} {incr chain} {
    lassign [trace_chain $block $chain $macro_chains] flops crossed macro_length inverting
    set expected {}
    if {[dict exists $macro_chains $chain]} {
        set expected $partitions
    }
    if {$crossed ne $expected} {
        fail "chain $chain: passes partitions {$crossed}, expected {$expected}"
    }
    set length [expr {[llength $flops] + $macro_length}]
    lappend lengths $length
    lappend inverts $inverting
    set line "chain $chain length $length inverting $inverting own [llength $flops]"
    set message "chain $chain: $length flops, [expr {$inverting ? {inverting} : {not inverting}}]"
    if {[llength $crossed] > 0} {
        append line " partitions $macro_length through [join $crossed ,]"
        append message " ([llength $flops] own, $macro_length in [llength $crossed] partitions)"
    }
    if {[llength $flops] > 0} {
        append line " first [lindex $flops 0] last [lindex $flops end]"
    }
    puts $report $line
    puts $message
}
check_full_scan $block $report
close $report

# TESTBENCH PARAMETERS
set handle [open $::env(SCAN_CHAINS) w]
puts $handle "localparam integer CHAINS = $chains;"
puts $handle "localparam integer LONGEST_CHAIN = [tcl::mathfunc::max {*}$lengths];"
set length_words {}
set invert_bits {}
foreach length [lreverse $lengths] invert [lreverse $inverts] {
    lappend length_words "32'd$length"
    append invert_bits $invert
}
puts $handle "localparam \[32*CHAINS-1:0\] CHAIN_LENGTHS = {[join $length_words {, }]};"
puts $handle "localparam \[CHAINS-1:0\] CHAIN_INVERTS = $chains'b$invert_bits;"
close $handle
puts "traced $chains chains of [$block getName], [dict size $::on_chain] own flip-flops"
