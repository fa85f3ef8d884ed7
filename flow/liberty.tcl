# Liberty views

set kit $::env(FLOW_HOME)/platforms/asap7

# Read one corner, the slow one unless CORNER names another
# Standard cells come first: they set the units (ps, fF). The SRAMs have a
# typical view only, which serves every corner.
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
foreach vt {LVT RVT SLVT} {
    foreach {group issue} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
        read_liberty $kit/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$issue.lib.gz
    }
    read_liberty $kit/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
foreach macro $macros {
    read_liberty $kit/lib/NLDM/$macro.lib
}
foreach view $block_libs {
    read_liberty $view
}

# Bar weak cells and flops without a scan twin from every repair
set_dont_use $dont_use
