# Macro placement

set level $::env(LEVEL)
set build $::env(BUILD)
source flow/settings/$level.tcl
read_db $build/1_floorplan.odb
source $build/plan.tcl

# Place the macros on their slots, ways in name order
foreach {master places} $macro_slots {
    set instances {}
    foreach instance [[ord::get_db_block] getInsts] {
        if {[[$instance getMaster] getName] eq $master} {
            lappend instances [$instance getName]
        }
    }
    set instances [lsort -dictionary $instances]
    if {[llength $instances] != [llength $places]} {
        error "macros: [llength $instances] instances of $master for [llength $places] places"
    }
    foreach name $instances place $places {
        lassign $place x y orientation
        place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
        puts "macros: $name at $x $y $orientation"
    }
}

# Fix the macros
foreach instance [[ord::get_db_block] getInsts] {
    if {[[$instance getMaster] isBlock]} {
        $instance setPlacementStatus FIRM
    }
}

write_db $build/2_macros.odb
write_def $build/2_macros.def
