# Global placement

set level $::env(LEVEL)
set build $::env(BUILD)
source flow/settings/$level.tcl
source flow/liberty.tcl
read_db $build/6_grid.odb
set scan_free 1
source flow/constraints.tcl
set_thread_count $::env(THREADS)

set_routing_layers -signal $routing_layers -clock $clock_layers

# The top's spine buses are estimated and routed on the spine's layers
if {[info exists spine_layers]} {
    source flow/spine.tcl
    spine_layers $spine_layers
}

# Place for timing, with room for the scan wires and repair. Where a level
# keeps none of the placer's own repairs, the repairs after placement alone
# buffer its nets.
set place_options {}
if {[info exists keep_placement_repairs] && !$keep_placement_repairs} {
    lappend place_options -keep_resize_below_overflow 0
}
global_placement -timing_driven -density $place_density {*}$place_options

write_db $build/7_global.odb
write_def $build/7_global.def
