# Constraints with the port reference written out

set level $::env(LEVEL)
set build $::env(BUILD)
source flow/settings/$level.tcl
source flow/corners.tcl
read_db $build/final.odb

# Read the constraints on the routed tree at both corners
# The port reference is then the register nearest the mean clock arrival at
# every corner, as the sign-off timing finds it, and the written file names it,
# so that the chip's timing needs no helper to find it again.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(OUT)
puts "handoff: $::env(SDC) written out with its port references as $::env(OUT)"
