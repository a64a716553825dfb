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
