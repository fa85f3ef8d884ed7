# Synthesis

set top $env(SYNTH_TOP)
set out_dir $env(SYNTH_OUT)
set kit $env(FLOW_HOME)/platforms/asap7
set_thread_count $env(SYNTH_THREADS)

# Read the slow corner in LVT, RVT and SLVT
# The first library sets the units (ps, fF), so the SRAMs, in ns and pF, come last.
foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
        read_liberty [glob $kit/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib.gz]
    }
    read_liberty $kit/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach macro $env(SYNTH_MACROS) {
    read_liberty $kit/lib/NLDM/$macro.lib
}

# Read the wires of the process
read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $env(SYNTH_MACROS) {
    read_lef $kit/lef/$macro.lef
}
source $kit/setRC.tcl

# Bar weak cells, scan flops and flops with Q only
# Scan flops come in at the floorplan, and DFFHQx4 and DFFLQx4 have no scan twin.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4*}

# Keep every register of the text
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Read the design
foreach box $env(SYNTH_BLACKBOXES) {
    read_rtl -blackbox $box
}
foreach {name value} $env(SYNTH_PARAMETERS) {
    read_rtl -parameter $name=$value
}
read_rtl -top $top {*}$env(SYNTH_RTL)
link_design $top

# Keep instantiated clock gates, also those held open
set gates [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*" *]
puts "Clock gates kept: [llength $gates]"
if {[llength $gates]} {
    set_dont_touch $gates
}

read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)
synthesize -effort high -stages $out_dir/stages
write_netlist $out_dir/synth.v

# Report cells, area and the SLVT share
report_results
report_cell_usage > $out_dir/synth.cells.txt
report_checks -path_count 20 > $out_dir/synth.timing.txt
set cells [llength [get_cells *]]
set slvt [llength [get_cells -filter "ref_name =~ *_SL" *]]
set share [format %.1f [expr {100.0 * $slvt / $cells}]]
puts "Cells $cells, SLVT $slvt ($share%)"
set summary [open $out_dir/synth.stats w]
puts $summary "cells $cells"
puts $summary "slvt_cells $slvt"
puts $summary "slvt_pct $share"
close $summary
