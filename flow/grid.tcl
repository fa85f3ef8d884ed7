# Power grid

set level $::env(LEVEL)
set build $::env(BUILD)
source flow/settings/$level.tcl
read_db $build/5_taps.odb

# Join every supply pin to its net
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

source flow/$grid_script
pdngen

# Stop on a broken grid
foreach net {VDD VSS} {
    check_power_grid -net $net
}

write_db $build/6_grid.odb
write_def $build/6_grid.def
