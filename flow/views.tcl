# Slice timing view of one corner

set level $::env(LEVEL)
set build $::env(BUILD)
source flow/settings/$level.tcl
source flow/liberty.tcl
read_db $build/placed.odb

# Time the ports without the driving cells, which the model would count twice
set source [open constraints/${level}_func.sdc]
set views [open $build/views.sdc w]
foreach line [split [read $source] \n] {
    if {![string match set_driving_cell* $line]} {
        puts $views $line
    }
}
close $source
close $views
read_sdc $build/views.sdc
source $kit/setRC.tcl
estimate_parasitics -placement

# Write the view of the placed slice, with ideal clocks and estimated wires
set role [dict get {SS slow TT typical FF fast} $corner]
write_timing_model -library_name ${level}_placed_$role $build/${level}_placed_$role.lib
