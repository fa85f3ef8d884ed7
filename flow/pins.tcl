# Pin placement

set level $::env(LEVEL)
set build $::env(BUILD)
source flow/settings/$level.tcl
source flow/liberty.tcl
read_db $build/3_scan.odb
set scan_free 1
source flow/constraints.tcl
source $build/plan.tcl

# Give each port group its stretch of edge
set placed {}
foreach region $pin_regions {
    lassign $region edge patterns begin end
    set names {}
    foreach port [get_ports $patterns] {
        lappend names [get_name $port]
    }
    set names [lsort -dictionary -unique $names]
    set_io_pin_constraint -pin_names $names -region $edge:$begin-$end
    lappend placed {*}$names
    puts "pins: [llength $names] on $edge $begin-$end ($patterns)"
}

# Stop if a port has no stretch
set ports [llength [[ord::get_db_block] getBTerms]]
if {[llength [lsort -unique $placed]] != $ports} {
    error "pins: [llength [lsort -unique $placed]] of $ports ports have a region"
}

place_pins -hor_layers $pin_hor_layers -ver_layers $pin_ver_layers -min_distance 2 -min_distance_in_tracks

write_db $build/4_pins.odb
write_def $build/4_pins.def
