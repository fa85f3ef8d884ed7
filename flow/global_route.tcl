# Global route

set level $::env(LEVEL)
set build $::env(BUILD)
source flow/settings/$level.tcl
source flow/corners.tcl
read_db $build/8_clock_tree.odb
set scan_free 1
set ::clock_tree_built 1
source flow/constraints.tcl
set_propagated_clock [all_clocks]
set_thread_count $::env(THREADS)

# Route on the grid of gcells, and stop on overflow
set_routing_layers -signal $routing_layers -clock $clock_layers
if {[info exists spine_layers]} {
    source flow/spine.tcl
    spine_layers $spine_layers
}
set_global_routing_layer_adjustment $routing_layers $layer_adjustment
global_route -congestion_report_file $build/congestion.rpt -verbose

# Repair setup and hold on the routed wires
estimate_parasitics -global_routing
puts "global_route: routed, setup WNS [format %.1f [worst_slack -max]] ps, hold WNS [format %.1f [worst_slack -min]] ps"
repair_design
if {[info exists hold_before_setup] && $hold_before_setup} {
    unset_dont_use $hold_cells
    repair_timing -hold -hold_margin $hold_margin {*}$::env(HOLD_OPTIONS)
}
if {[info exists spine_layers]} {
    hold_spine 1
}
repair_timing -setup -setup_margin $setup_margin
if {[info exists spine_layers]} {
    hold_spine 0
}
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin {*}$::env(HOLD_OPTIONS)
detailed_placement
check_placement

# Route again from scratch
# An incremental update moves no other net aside for those that the repair
# touched, and at the top it ended with far more gcell edges over the reserve.
global_route -congestion_report_file $build/congestion.rpt

estimate_parasitics -global_routing
source flow/figures.tcl
report_figures global_route

write_db $build/9_global_route.odb
write_guides $build/9_global_route.guide
