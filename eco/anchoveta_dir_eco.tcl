# Late change on the routed top

set level anchoveta_dir
set base $::env(BASE)
set build $::env(BUILD)
source flow/settings/$level.tcl
source eco/settings.tcl
source flow/corners.tcl
read_db $base/final.odb
set scan_free 1
set ::clock_tree_built 1
source flow/constraints.tcl
set_propagated_clock [all_clocks]
set_thread_count $::env(THREADS)
set block [ord::get_db_block]

# Record every cell of the base, fillers aside
set filler_masters {}
foreach name $filler_cells {
    lappend filler_masters $name
}
array set base_master {}
array set base_place {}
array set base_status {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $filler_masters [[$inst getMaster] getName]] >= 0} {
        continue
    }
    set name [$inst getName]
    set base_master($name) [[$inst getMaster] getName]
    set base_place($name) [$inst getLocation]
    set base_status($name) [$inst getPlacementStatus]
}
set taps [llength [lsearch -all [lmap {name master} [array get base_master] {set master}] TAPCELL*]]
set slices [llength [lsearch -all -exact [lmap {name master} [array get base_master] {set master}] dir_slice]]
puts "eco: base has [array size base_master] instances, fillers aside:\
    [expr {[array size base_master] - $taps - $slices}] placed cells, $taps taps, $slices slices"

# Hold the clock tree: its nets and every cell that drives one
set clock_cells 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    $net setDoNotTouch 1
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            [$iterm getInst] setDoNotTouch 1
            incr clock_cells
        }
    }
}
puts "eco: $clock_cells clock cells held"

# Take out the fillers and lock every cell in place
remove_fillers
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}

global_route -start_incremental

# Move the memory link's pins to the south edge
source $build/mem_pins.tcl

# Move each pin's own cells just inside the core above it
# A port cell stands a few rows up from the core's edge, so that the
# legalizer finds room for the whole row of them.
set row_height [expr {[[[lindex [$block getRows] 0] getBBox] dy] / double([$block getDbUnitsPerMicron])}]
set core_y [ord::dbu_to_microns [[$block getCoreArea] yMin]]
set changed_nets {}
set moved 0
set step 0
foreach bterm [$block getBTerms] {
    if {![string match $moved_ports [$bterm getName]]} {
        continue
    }
    set net [$bterm getNet]
    lappend changed_nets [$net getName]
    set pin_x [ord::dbu_to_microns [[$bterm getBBox] xCenter]]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set y [expr {$core_y + (2 + $step % 8) * $row_height}]
        $inst setPlacementStatus PLACED
        $inst setLocation [ord::microns_to_dbu $pin_x] [ord::microns_to_dbu $y]
        incr step
        incr moved
        foreach other [$inst getITerms] {
            if {[$other getNet] ne "NULL" && ![[$other getNet] isSpecial]} {
                lappend changed_nets [[$other getNet] getName]
            }
        }
    }
}
puts "eco: $moved port cells moved to the south edge"

# Unroute the stretched nets
proc unroute {names} {
    set block [ord::get_db_block]
    foreach name [lsort -unique $names] {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}
unroute $changed_nets

# Buffer the stretched nets on the base's extracted wires
# Estimates from the placement read the link wires over the slices as much
# slower than they route, so every other net keeps its extracted parasitics.
# Only unrouted nets are cut for length.
read_spef $base/final.spef
repair_design -max_wire_length $eco_wire_length
detailed_placement
check_placement

# Unroute every net whose pins changed or moved
set added {}
set resized {}
set shifted {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists base_master($name)]} {
        lappend added $name
    } elseif {[[$inst getMaster] getName] ne $base_master($name)} {
        lappend resized $name
    } elseif {[$inst getLocation] ne $base_place($name)} {
        lappend shifted $name
    } else {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
            lappend changed_nets [[$iterm getNet] getName]
        }
    }
}
set changed_nets [lsort -unique $changed_nets]
unroute $changed_nets
puts "eco: [llength $added] cells added, [llength $resized] resized, [llength $shifted] moved, [llength $changed_nets] nets unrouted"
global_route -end_incremental

# Route the changed nets on the tracks
proc check_route {report} {
    set file [open $report]
    set violations [regexp -all -line {^violation type} [read $file]]
    close $file
    puts "eco: $violations routing violations"
    if {$violations} {
        error "eco: $violations violations left, see $report"
    }
}
set_routing_layers -signal $routing_layers -clock $clock_layers
lassign [split $routing_layers -] bottom top
set route_options [list -bottom_routing_layer $bottom -top_routing_layer $top -or_seed $route_seed \
    -output_drc $build/eco_route.drc -verbose 1]
detailed_route {*}$route_options
check_route $build/eco_route.drc

# Check hold and slew on the extracted wires, and repair where they miss
for {set round 1} {$round <= 3} {incr round} {
    extract_parasitics -ext_model_file $kit/rcx_patterns.rules
    write_spef $build/eco_route.spef
    read_spef $build/eco_route.spef
    set hold [worst_slack -min]
    set setup [worst_slack -max]
    with_output_to_variable limits {report_check_types -max_slew -max_capacitance -violators}
    set misses [regexp -all -line {VIOLATED} $limits]
    puts "eco: round $round, setup WNS [format %.1f $setup] ps, hold WNS [format %.1f $hold] ps, $misses slew and capacitance misses"
    if {$hold >= $eco_hold_margin && $setup >= $eco_setup_target && !$misses} {
        break
    }
    set before [lsort [lmap inst [$block getInsts] {$inst getName}]]
    global_route -start_incremental
    if {$misses} {
        repair_design
    }
    if {$setup < $eco_setup_target} {
        repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap
    }
    if {$hold < $eco_hold_margin} {
        unset_dont_use $hold_cells
        repair_timing -hold -hold_margin $eco_hold_margin {*}$::env(HOLD_OPTIONS)
    }
    detailed_placement
    set nets {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[lsearch -sorted -exact $before $name] < 0
            || ([info exists base_master($name)] && [[$inst getMaster] getName] ne $base_master($name))} {
            foreach iterm [$inst getITerms] {
                if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
                    lappend nets [[$iterm getNet] getName]
                }
            }
        }
    }
    unroute $nets
    global_route -end_incremental
    detailed_route {*}$route_options
    check_route $build/eco_route.drc
}

# Give every untouched cell its base status back
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists base_status($name)] && [$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus $base_status($name)
    }
}

# Fill, and stop on a broken grid or wiring
filler_placement $filler_cells
global_connect
check_placement
foreach net {VDD VSS} {
    check_power_grid -net $net
}
puts "eco: [check_wiring] wiring faults"

# Count what the change added, resized and moved
# The share counts against the revision's placed cells without fill, decap,
# tap or slice, as sign-off does. A resized cell counts as changed.
set added 0
set resized 0
set shifted 0
set clock_changes 0
set cells 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    if {[lsearch -exact $filler_masters [$master getName]] >= 0} {
        continue
    }
    if {![$master isBlock] && ![string match TAPCELL* [$master getName]]} {
        incr cells
    }
    if {![info exists base_master($name)]} {
        incr added
    } elseif {[[$inst getMaster] getName] ne $base_master($name)} {
        incr resized
    } elseif {[$inst getLocation] ne $base_place($name)} {
        incr shifted
    } else {
        continue
    }
    if {[$inst isDoNotTouch]} {
        incr clock_changes
    }
}
puts "eco: $added cells added, $resized resized, $shifted moved, of $cells placed cells; changed\
    [format %.2f [expr {100.0 * ($added + $resized + $shifted) / $cells}]]%"
puts "eco: $clock_changes clock cells changed"
if {$clock_changes} {
    error "eco: the clock tree changed"
}

write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells $filler_cells $build/final.v

# Extract the final wires and report the worst paths at both corners
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $build/final.spef
read_spef $build/final.spef
report_checks -scene slow -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 1 > $build/final.func.paths.txt
report_checks -scene fast -path_delay min -group_path_count 10 -digits 1 >> $build/final.func.paths.txt
puts "eco: final setup WNS [format %.1f [worst_slack -max]] ps, hold WNS [format %.1f [worst_slack -min]] ps"
