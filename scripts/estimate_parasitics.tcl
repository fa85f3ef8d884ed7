# Placed netlist and estimated parasitics

set level $::env(LEVEL)
set out $::env(OUT)
source flow/settings/$level.tcl
source flow/lef.tcl
source flow/liberty.tcl
read_def $::env(DEF)
set_thread_count $::env(THREADS)
source $kit/setRC.tcl
file mkdir $out

# Write the netlist and the wires estimated from the placement
write_verilog $out/placed.v
estimate_parasitics -placement -spef_file $out/placed.spef
puts "parasitics: wrote $out/placed.v and $out/placed.spef"
