# Timing view of one corner

set level $::env(LEVEL)
set build $::env(BUILD)
set stage $::env(VIEW_STAGE)
set sdc [expr {[info exists ::env(VIEW_SDC)] ? $::env(VIEW_SDC) : "constraints/${level}_func.sdc"}]
source flow/settings/$level.tcl

# Read the routed blocks by their view of this corner
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set role [dict get {SS slow TT typical FF fast} $corner]
if {$stage eq "final" && [info exists block_views]} {
    set block_libs [lmap view $block_views {string cat $view _ $role .lib}]
}
source flow/liberty.tcl
read_db $build/$stage.odb

# Time the ports without the driving cells, which the model would count twice
set source [open $sdc]
set views [open $build/views.sdc w]
foreach line [split [read $source] \n] {
    if {![string match set_driving_cell* $line]} {
        puts $views $line
    }
}
close $source
close $views

# Time a placed level with ideal clocks and estimated wires, a routed one
# with its tree and extracted wires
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
