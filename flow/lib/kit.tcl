# The five NLDM libraries of one threshold flavour (LVT, SLVT, RVT) at one corner (SS, TT, FF).
proc kit_libs {flavour corner} {
    set dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
    return [list \
        $dir/asap7sc7p5t_AO_${flavour}_${corner}_nldm_211120.lib.gz \
        $dir/asap7sc7p5t_INVBUF_${flavour}_${corner}_nldm_220122.lib.gz \
        $dir/asap7sc7p5t_OA_${flavour}_${corner}_nldm_211120.lib.gz \
        $dir/asap7sc7p5t_SIMPLE_${flavour}_${corner}_nldm_211120.lib.gz \
        $dir/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib]
}

# The first word of every line of a dont-use list, comments and blank lines aside.
proc dont_use_patterns {file} {
    set patterns {}
    set handle [open $file]
    foreach line [split [read $handle] \n] {
        set line [string trim $line]
        if {$line ne "" && [string index $line 0] ne "#"} { lappend patterns [lindex $line 0] }
    }
    close $handle
    return $patterns
}
