# Detailed route

set level $::env(LEVEL)
set build $::env(BUILD)
source flow/settings/$level.tcl
source flow/corners.tcl
read_db $build/9_global_route.odb
read_guides $build/9_global_route.guide
set scan_free 1
set ::clock_tree_built 1
source flow/constraints.tcl
set_propagated_clock [all_clocks]
set_thread_count $::env(THREADS)

# Stop if the router left any violation, and keep no database then
proc check_route {report} {
    global build
    set file [open $report]
    set violations [regexp -all -line {^violation type} [read $file]]
    close $file
    puts "detailed_route: $violations violations"
    if {$violations} {
        file delete $build/10_detailed_route.odb
        error "detailed_route: $violations violations left, see $report"
    }
}

# Route on the tracks
# The spine's global routes already keep to its layers. Kept as a rule of the
# nets, the layers sent the router's pin access to the slices into a long
# second search, so the tracks follow the guides alone.
set_routing_layers -signal $routing_layers -clock $clock_layers
if {[info exists spine_layers]} {
    set_net_routing -reset [get_nets [lmap net [[ord::get_db_block] getNets] {
        expr {[$net isSpecial] ? [continue] : [$net getName]}
    }]]
}
lassign [split $routing_layers -] bottom top
set route_options [list -bottom_routing_layer $bottom -top_routing_layer $top -or_seed $route_seed \
    -output_drc $build/10_detailed_route.drc -verbose 1]
detailed_route {*}$route_options
check_route $build/10_detailed_route.drc

# Write the database before extraction, which drops the router's patches
write_db $build/10_detailed_route.odb

# Repair hold and slew on the extracted wires where they miss, and route the changes
# The estimates of global routing leave some port paths slower than they
# route. A net that breaks the slew limit, or a wire across the slices over
# its own bound, gets double spacing and a new route, which takes off most of
# its coupling. That makes the wire faster, so a second round checks hold again.
set block [ord::get_db_block]
for {set round 1} {$round <= 2} {incr round} {
    extract_parasitics -ext_model_file $kit/rcx_patterns.rules
    write_spef $build/10_detailed_route.spef
    read_spef $build/10_detailed_route.spef
    set hold [worst_slack -min]
    with_output_to_variable text {report_check_types -max_slew -violators}
    set slow_nets {}
    foreach {line pin} [regexp -all -inline -line {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)} $text] {
        lappend slow_nets [get_full_name [get_nets -of_objects [get_pins $pin]]]
    }
    foreach port [get_ports -quiet $crossing_ports] {
        set net [get_nets -of_objects $port]
        foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
            if {[get_property $pin slew_max] > $crossing_slew} {
                lappend slow_nets [get_full_name $net]
            }
        }
    }
    set slow_nets [lmap name [lsort -unique $slow_nets] {
        expr {[[$block findNet $name] getNonDefaultRule] eq "NULL" ? $name : [continue]}
    }]
    puts "detailed_route: round $round, setup WNS [format %.1f [worst_slack -max]] ps,\
        hold WNS [format %.1f $hold] ps, [llength $slow_nets] nets over their slew bound"
    if {$hold >= $hold_margin && ![llength $slow_nets]} {
        break
    }

    global_route -start_incremental
    if {$hold < $hold_margin} {
        unset_dont_use $hold_cells
        repair_timing -hold -hold_margin $hold_margin {*}$::env(HOLD_OPTIONS)
        detailed_placement
    }
    if {[llength $slow_nets]} {
        if {[$block findNonDefaultRule spaced] eq "NULL"} {
            create_ndr -name spaced -spacing *2
        }
        foreach name $slow_nets {
            assign_ndr -ndr spaced -net $name
            odb::dbWire_destroy [[$block findNet $name] getWire]
        }
    }
    global_route -end_incremental
    detailed_route {*}$route_options
    check_route $build/10_detailed_route.drc
    write_db $build/10_detailed_route.odb
}
