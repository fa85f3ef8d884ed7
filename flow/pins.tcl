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

# Close the stretches of edge under the vertical supply straps
set excluded {}
set block [ord::get_db_block]
set core_x [ord::dbu_to_microns [[$block getCoreArea] xMin]]
set die_x [ord::dbu_to_microns [[$block getDieArea] xMax]]
set clearance [ord::dbu_to_microns [[[ord::get_db_tech] findLayer $pin_ver_layers] getPitch]]
foreach edge $pin_strap_edges {
    set pair [expr {2 * $m7_strap_width + $m7_strap_spacing}]
    for {set x [expr {$core_x + $m7_strap_offset - $m7_strap_width / 2}]} {$x < $die_x} {set x [expr {$x + $m7_strap_pitch}]} {
        lappend excluded -exclude $edge:[format %.3f [expr {$x - $clearance}]]-[format %.3f [expr {$x + $pair + $clearance}]]
    }
}
puts "pins: [expr {[llength $excluded] / 2}] stretches closed under straps"

place_pins -hor_layers $pin_hor_layers -ver_layers $pin_ver_layers -min_distance $pin_distance -min_distance_in_tracks \
    {*}$excluded

write_db $build/4_pins.odb
write_def $build/4_pins.def
