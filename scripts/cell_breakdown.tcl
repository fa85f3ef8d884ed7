# Cell breakdown of a routed level

set level [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : "anchoveta_dir"}]
set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build/$level"}]
source flow/settings/$level.tcl
source flow/liberty.tcl
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "final"}]
read_db $build/$stage.odb
source $kit/setRC.tcl
set_thread_count 4
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Strip the escapes of the database and the netlist from names
proc plain_name {name} {
    return [string map {\\ {}} $name]
}

# Read the synthesized netlist's cells
set synth_master {}
set file [open $build/synth.v]
while {[gets $file line] >= 0} {
    if {[regexp {^\s+([A-Za-z]\w*)\s+\\?(\S+)\s+\($} $line -> master name]} {
        dict set synth_master $name $master
    }
}
close $file
if {![dict size $synth_master]} {
    error "cell_breakdown: no cell found in $build/synth.v"
}
puts "cell_breakdown: [dict size $synth_master] instances in the synthesized netlist"

# Read the cells that global placement left
# Timing-driven global placement and setup repair name their buffers alike,
# so the DEF written after global placement tells them apart.
set physical_only [concat $filler_cells TAPCELL_ASAP7_75t_R]
set global_names {}
set file [open $build/7_global.def]
set in_components 0
while {[gets $file line] >= 0} {
    if {[string match "COMPONENTS *" $line]} {
        set in_components 1
    } elseif {[string match "END COMPONENTS*" $line]} {
        break
    } elseif {$in_components && [regexp {^\s*-\s+(\S+)\s+(\S+)} $line -> name master]} {
        dict set global_names [plain_name $name] $master
    }
}
close $file
if {![dict size $global_names]} {
    error "cell_breakdown: no component found in $build/7_global.def"
}
set global_added {}
dict for {name master} $global_names {
    if {![dict exists $synth_master $name] && [lsearch -exact $physical_only $master] < 0} {
        dict set global_added $name 1
    }
}
puts "cell_breakdown: [dict size $global_names] instances after global placement, [dict size $global_added] cells added there"

# Read the power of each instance, where a table is given
set power {}
if {[info exists ::env(POWER)]} {
    set file [open $::env(POWER)]
    gets $file header
    set columns [split $header \t]
    set indices {}
    foreach column {instance total_w internal_w switching_w leakage_w} {
        set index [lsearch -exact $columns $column]
        if {$index < 0} {
            error "cell_breakdown: $::env(POWER) has no $column column"
        }
        lappend indices $index
    }
    while {[gets $file line] >= 0} {
        set fields [split $line \t]
        dict set power [lindex $fields [lindex $indices 0]] [lmap index [lrange $indices 1 end] {lindex $fields $index}]
    }
    close $file
    puts "cell_breakdown: power of [dict size $power] instances from $::env(POWER)"
}

# Collect placed cells, leaving out fill, decaps, taps and blocks
set cells {}
set blocks {}
foreach instance [$block getInsts] {
    set master [$instance getMaster]
    if {[$master isBlock]} {
        lappend blocks $instance
        continue
    }
    if {[lsearch -exact $physical_only [$master getName]] >= 0} {
        continue
    }
    lappend cells $instance
}
puts "cell_breakdown: [llength $cells] placed cells and [llength $blocks] blocks in $build/$stage.odb"

# Join nets through the repeaters that layout added
# A repeater is a buffer or inverter that synthesis did not make, clock tree
# cells aside. Nets joined through repeaters form one tree from its driver.
set parent {}
proc root_of {net} {
    global parent
    while {[dict exists $parent $net]} {
        set net [dict get $parent $net]
    }
    return $net
}
set repeaters {}
foreach instance $cells {
    set name [plain_name [$instance getName]]
    set master [[$instance getMaster] getName]
    if {[dict exists $synth_master $name] || ![regexp {^(BUF|INV|HB|CKINV)} $master]
            || [regexp {^(clkbuf|clk_mem_trunk)} $name]} {
        continue
    }
    set input [[$instance findITerm A] getNet]
    set output [[$instance findITerm Y] getNet]
    if {$input eq "NULL" || $output eq "NULL"} {
        continue
    }
    dict set repeaters $instance 1
    set input_root [root_of $input]
    set output_root [root_of $output]
    if {$input_root ne $output_root} {
        dict set parent $output_root $input_root
    }
}
puts "cell_breakdown: [dict size $repeaters] repeaters added by layout"

# Mark each tree between the top's cells and a pin of a block
# Trees that a port drives (scan enable, scan inputs) reach the slices too,
# but they are no bus of the spine and count by the step that made them.
set spine_trees {}
set port_trees 0
foreach instance $blocks {
    foreach iterm [$instance getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        set tree [root_of $net]
        if {[llength [$tree getBTerms]]} {
            incr port_trees
            continue
        }
        dict set spine_trees $tree [expr {[$iterm isOutputSignal] ? "out" : "in"}]
    }
}
puts "cell_breakdown: [dict size $spine_trees] signal trees join the top's cells and slice pins, $port_trees slice pins hang on port trees"

# Sort each cell into its kind, with the step that made it
proc kind_of {instance} {
    global synth_master global_names repeaters spine_trees
    set name [plain_name [$instance getName]]
    set master [[$instance getMaster] getName]
    if {[regexp {^(clkbuf|clk_mem_trunk)} $name]} {
        return {clock "clock tree stage"}
    }
    if {[string match ICG* $master]} {
        return {clock "synthesis (clock gates)"}
    }
    if {[regexp {^(input|output)\d+$} $name]} {
        return {port "buffer_ports"}
    }
    if {[regexp {^(hold|sram_hold)\d*$} $name]} {
        return {hold "hold repair"}
    }
    if {[dict exists $synth_master $name]} {
        set original [dict get $synth_master $name]
        regsub {^DFFHQN(x\d+_)} $original {SDFH\1} original
        if {$original eq $master} {
            return {logic "synthesis"}
        }
        return {resized "sizing in repairs"}
    }
    if {[dict exists $global_names $name]} {
        set step "timing-driven global placement"
    } elseif {[regexp {^(load_slew|wire|max_cap|fanout|split)\d+$} $name]} {
        set step "repair_design"
    } elseif {[regexp {^(rebuffer|remap)\d+$} $name]} {
        set step "setup repair"
    } else {
        set step "other step"
    }
    if {[dict exists $repeaters $instance]} {
        set net [[$instance findITerm Y] getNet]
        if {[dict exists $spine_trees [root_of $net]]} {
            return [list spine $step]
        }
        return [list [expr {$step eq "setup repair" ? "setup" : "design"}] $step]
    }
    if {$step eq "setup repair"} {
        return {setup "setup repair (rebuilt logic)"}
    }
    if {[string match TIE* $master]} {
        return {other "tie cell copies, repair_design"}
    }
    return [list other "$master, $step"]
}

# Count cells, area and power by kind
set table {}
set spine_cells {}
foreach instance $cells {
    set key [kind_of $instance]
    set master [$instance getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    set watts 0.0
    set name [plain_name [$instance getName]]
    if {[dict size $power]} {
        if {![dict exists $power $name]} {
            error "cell_breakdown: $name has no power in $::env(POWER)"
        }
        set watts [lindex [dict get $power $name] 0]
    }
    lassign {0 0.0 0.0} count total_area total_power
    if {[dict exists $table $key]} {
        lassign [dict get $table $key] count total_area total_power
    }
    dict set table $key [list [incr count] [expr {$total_area + $area}] [expr {$total_power + $watts}]]
    if {[lindex $key 0] eq "spine"} {
        dict set spine_cells $instance 1
    }
}

# Print the breakdown
set order {spine design setup resized hold port clock logic other}
set labels {
    spine "repeaters on spine nets" design "repair_design buffers, elsewhere" setup "setup repair, elsewhere"
    resized "resized synthesis cells" hold "hold buffers" port "port buffers" clock "clock cells"
    logic "synthesized logic, as synthesized" other "anything else"
}
set total_count 0
set total_area 0.0
set total_power 0.0
puts ""
proc power_text {watts} {
    global power
    if {![dict size $power]} {
        return "-"
    }
    return [format %.3f [expr {$watts * 1e3}]]
}
puts [format "%-34s %-34s %8s %10s %9s" kind "made by" cells "area um2" "power mW"]
foreach kind $order {
    set rows {}
    dict for {key entry} $table {
        if {[lindex $key 0] eq $kind} {
            lappend rows [concat [list $key] $entry]
        }
    }
    foreach row [lsort -integer -decreasing -index 1 $rows] {
        lassign $row key count area watts
        puts [format "%-34s %-34s %8d %10.1f %9s" [dict get $labels $kind] [lindex $key 1] $count $area [power_text $watts]]
        incr total_count $count
        set total_area [expr {$total_area + $area}]
        set total_power [expr {$total_power + $watts}]
    }
}
puts [format "%-34s %-34s %8d %10.1f %9s" total "" $total_count $total_area [power_text $total_power]]
set synth_cells [expr {[dict size $synth_master] - [llength $blocks]}]
set kept 0
foreach instance $cells {
    if {[dict exists $synth_master [plain_name [$instance getName]]]} {
        incr kept
    }
}
puts "cell_breakdown: $synth_cells cells at synthesis, $kept of them placed, [expr {$synth_cells - $kept}] taken out by layout"
set global_kept 0
foreach instance $cells {
    if {[dict exists $global_added [plain_name [$instance getName]]]} {
        incr global_kept
    }
}
puts "cell_breakdown: [dict size $global_added] cells added by global placement, $global_kept of them placed"

# Measure the routed wires of the spine trees
# A placed database has no wires yet, so it ends with the counts.
if {$stage ne "final"} {
    puts "cell_breakdown: $stage has no routed wires, so the spine wires are not measured"
    exit
}
set tree_repeaters {}
foreach instance [dict keys $spine_cells] {
    dict incr tree_repeaters [root_of [[$instance findITerm Y] getNet]]
}
set tree_length {}
set layer_length {}
set hop_lengths {}
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
        continue
    }
    set tree [root_of $net]
    if {![dict exists $tree_repeaters $tree]} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        error "cell_breakdown: spine net [$net getName] has no routed wire"
    }
    dict incr tree_length $tree [$wire getLength]
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            continue
        }
        set dx [$shape getDX]
        set dy [$shape getDY]
        dict incr layer_length [[$shape getTechLayer] getName] [expr {max($dx, $dy) - min($dx, $dy)}]
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [dict exists $spine_cells [$iterm getInst]]} {
            lappend hop_lengths [expr {[$wire getLength] / double($dbu)}]
        }
    }
}
puts "cell_breakdown: routed wires of [dict size $tree_length] spine trees read"

# Print the spine figures by direction
puts ""
puts [format "%-24s %7s %10s %12s %14s %16s" "spine trees" trees repeaters "per tree" "wire um/tree" "wire um/repeater"]
foreach direction {in out} label {"top to slice" "slice to top"} {
    set trees 0
    set count 0
    set length 0
    dict for {tree repeater_count} $tree_repeaters {
        if {[dict get $spine_trees $tree] eq $direction} {
            incr trees
            incr count $repeater_count
            incr length [dict get $tree_length $tree]
        }
    }
    if {!$trees} {
        continue
    }
    set microns [expr {$length / double($dbu)}]
    puts [format "%-24s %7d %10d %12.1f %14.1f %16.1f" $label $trees $count [expr {double($count) / $trees}] \
        [expr {$microns / $trees}] [expr {$microns / $count}]]
}
set unbuffered [expr {[dict size $spine_trees] - [dict size $tree_repeaters]}]
set hop_lengths [lsort -real $hop_lengths]
set hops [llength $hop_lengths]
puts [format "cell_breakdown: %d spine trees without a repeater; wire behind a spine repeater: median %.1f um, 90th percentile %.1f um" \
    $unbuffered [lindex $hop_lengths [expr {$hops / 2}]] [lindex $hop_lengths [expr {$hops * 9 / 10}]]]

# Print the layers of the spine wires with their RC and the longest wire a buffer drives on each
set layer_total [tcl::mathop::+ {*}[dict values $layer_length]]
puts ""
puts [format "%-8s %10s %6s %10s %10s %18s" layer "wire um" share "ohm/um" "fF/um" "BUFx4 reach um"]
set buffer [get_lib_cell BUFx4_ASAP7_75t_R]
foreach layer [lsort [dict keys $layer_length]] {
    set microns [expr {[dict get $layer_length $layer] / double($dbu)}]
    set_wire_rc -signal -layer $layer
    set resistance [rsz::wire_signal_resistance [sta::cmd_corner]]
    set capacitance [rsz::wire_signal_capacitance [sta::cmd_corner]]
    set reach [rsz::find_buffer_max_wire_length $buffer [sta::cmd_corner]]
    puts [format "%-8s %10.0f %5.1f%% %10.2f %10.3f %18.0f" $layer $microns \
        [expr {100.0 * [dict get $layer_length $layer] / $layer_total}] [expr {$resistance * 1e-6}] \
        [expr {$capacitance * 1e9}] [expr {$reach * 1e6}]]
}
source $kit/setRC.tcl
set resistance [rsz::wire_signal_resistance [sta::cmd_corner]]
set capacitance [rsz::wire_signal_capacitance [sta::cmd_corner]]
set reach [rsz::find_buffer_max_wire_length $buffer [sta::cmd_corner]]
puts [format "%-8s %10s %6s %10.2f %10.3f %18.0f" estimate "" "" [expr {$resistance * 1e-6}] \
    [expr {$capacitance * 1e9}] [expr {$reach * 1e6}]]

# Print the delay of a BUFx4 stage by spacing on the main spine layers
puts ""
puts [format "%-8s %s" layer "BUFx4 stage delay per 100 um at a spacing of 25, 50, 100, 150, 200, 300 um (slow corner)"]
foreach layer {M4 M6 estimate} {
    if {$layer eq "estimate"} {
        source $kit/setRC.tcl
    } else {
        set_wire_rc -signal -layer $layer
    }
    set row [format "%-8s" $layer]
    foreach spacing {25 50 100 150 200 300} {
        set delay [rsz::buffer_wire_delay $buffer [expr {$spacing * 1e-6}]]
        append row [format " %6.0f ps" [expr {$delay * 1e14 / $spacing}]]
    }
    puts $row
}

# Estimate the repeaters that the spine trees need at the spacing of least delay on M4
# A tree keeps its present count where that is lower. The figure is an
# estimate from the routed wire length, not from a placement.
set_wire_rc -signal -layer M4
set best_spacing 0
set best_delay 0.0
for {set spacing 25} {$spacing <= 400} {incr spacing 25} {
    set delay [expr {[rsz::buffer_wire_delay $buffer [expr {$spacing * 1e-6}]] / $spacing}]
    if {!$best_spacing || $delay < $best_delay} {
        set best_spacing $spacing
        set best_delay $delay
    }
}
set needed 0
dict for {tree repeater_count} $tree_repeaters {
    set microns [expr {[dict get $tree_length $tree] / double($dbu)}]
    incr needed [expr {min($repeater_count, int($microns / $best_spacing))}]
}
set present [dict size $spine_cells]
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set buffer_area [expr {[$buffer_master getWidth] * [$buffer_master getHeight] / double($dbu * $dbu)}]
set area 0.0
dict for {key entry} $table {
    if {[lindex $key 0] eq "spine"} {
        set area [expr {$area + [lindex $entry 1]}]
    }
}
puts ""
puts [format "cell_breakdown: estimate, one BUFx4 every %d um of routed spine wire (least delay on M4, %.0f ps per 100 um)" \
    $best_spacing [expr {$best_delay * 1e14}]]
if {[dict size $power]} {
    lassign {0.0 0.0 0.0} internal switching leakage
    foreach instance [dict keys $spine_cells] {
        lassign [dict get $power [plain_name [$instance getName]]] total part_internal part_switching part_leakage
        set internal [expr {$internal + $part_internal}]
        set switching [expr {$switching + $part_switching}]
        set leakage [expr {$leakage + $part_leakage}]
    }
    puts [format "cell_breakdown: spine repeaters draw %.3f mW internal, %.3f mW switching and %.3f mW leakage" \
        [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}]]
}
puts [format "cell_breakdown: estimate, %d spine repeaters (%.1f um2) against %d (%.1f um2) now, %d cells and %.1f um2 fewer" \
    $needed [expr {$needed * $buffer_area}] $present $area [expr {$present - $needed}] [expr {$area - $needed * $buffer_area}]]
