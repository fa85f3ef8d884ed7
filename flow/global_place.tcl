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

# Place for timing, with room for the scan wires and repair
global_placement -timing_driven -density $place_density

write_db $build/7_global.odb
write_def $build/7_global.def
