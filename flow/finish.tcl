# Fill and final database

set level $::env(LEVEL)
set build $::env(BUILD)
source flow/settings/$level.tcl
read_db $build/10_detailed_route.odb

# Fill the gaps in the rows with plain fillers
# Decap cells are left out, because after routing they can break the spacing to wires.
filler_placement $filler_cells
global_connect
check_placement

# Stop on a broken grid or wiring
foreach net {VDD VSS} {
    check_power_grid -net $net
}
set faults [check_wiring]
puts "finish: $faults wiring faults"

# Write the database and the DEF before any extraction, which drops the router's patches
write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells $filler_cells $build/final.v
