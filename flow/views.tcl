# Slice timing view of one corner

set level $::env(LEVEL)
set build $::env(BUILD)
set stage $::env(VIEW_STAGE)
source flow/settings/$level.tcl
source flow/liberty.tcl
read_db $build/$stage.odb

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

# Time the placed slice with ideal clocks and estimated wires, the routed one
# with its tree and extracted wires
set role [dict get {SS slow TT typical FF fast} $corner]
if {$stage eq "placed"} {
    read_sdc $build/views.sdc
    source $kit/setRC.tcl
    estimate_parasitics -placement
    set name ${level}_placed_$role
} else {
    set ::clock_tree_built 1
    read_sdc $build/views.sdc
    set_propagated_clock [all_clocks]
    source $kit/setRC.tcl
    extract_parasitics -ext_model_file $kit/rcx_patterns.rules
    write_spef $build/views_$role.spef
    read_spef $build/views_$role.spef
    set name ${level}_$role
}
write_timing_model -library_name $name $build/$name.lib
