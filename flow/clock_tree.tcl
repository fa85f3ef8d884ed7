# Clock tree

set level $::env(LEVEL)
set build $::env(BUILD)
source flow/settings/$level.tcl
source flow/corners.tcl
read_db $build/placed.odb
set scan_free 1
source flow/constraints.tcl
set_thread_count $::env(THREADS)
set block [ord::get_db_block]

set_routing_layers -signal $routing_layers -clock $clock_layers
if {[info exists spine_layers]} {
    source flow/spine.tcl
    spine_layers $spine_layers
}
set_wire_rc -clock -layer $clock_wire_layer

# Buffer every port, so that each port that switches has its own driver or load
buffer_ports -inputs -buffer_cell $input_port_buffer
buffer_ports -outputs -buffer_cell $output_port_buffer
detailed_placement
estimate_parasitics -placement

# Lay the trunk in a straight line from the clock pin to the middle of its registers
# Its buffers are kept from repair, and the tree builder starts the clock's
# own tree at the trunk's end.
if {$trunk_clock ne ""} {
    set sinks [get_cells -of_objects [all_registers -clock $trunk_clock -clock_pins]]
    set sink_x 0.0
    set sink_y 0.0
    foreach sink $sinks {
        lassign [[sta::sta_to_db_inst $sink] getLocation] x y
        set sink_x [expr {$sink_x + [ord::dbu_to_microns $x]}]
        set sink_y [expr {$sink_y + [ord::dbu_to_microns $y]}]
    }
    set sink_x [expr {$sink_x / [llength $sinks]}]
    set sink_y [expr {$sink_y / [llength $sinks]}]
    set pin_box [[lindex [[$block findBTerm $trunk_clock] getBPins] 0] getBBox]
    set pin_x [ord::dbu_to_microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
    set pin_y [ord::dbu_to_microns [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
    set stages [expr {max(1, int(ceil(hypot($sink_x - $pin_x, $sink_y - $pin_y) / $trunk_spacing)))}]
    set net $trunk_clock
    set trunk {}
    for {set stage 0} {$stage < $stages} {incr stage} {
        set share [expr {double($stage) / $stages}]
        set x [expr {$pin_x + $share * ($sink_x - $pin_x) + 1.0}]
        set y [expr {$pin_y + $share * ($sink_y - $pin_y)}]
        set buffer [insert_buffer -net $net -buffer_cell $trunk_buffer -location [list $x $y] \
            -buffer_name ${trunk_clock}_trunk -net_name ${trunk_clock}_trunk]
        set net [get_full_name [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]]]
        lappend trunk $buffer
    }
    set_dont_touch $trunk
    detailed_placement
    puts "clock_tree: $trunk_clock trunk of $stages buffers to [format %.0f $sink_x] [format %.0f $sink_y] um, [llength $sinks] registers"
}

# Build the trees
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
    {*}$::env(TREE_OPTIONS)

# Reorder the chains by leaf of the tree
if {[info exists scan_by_leaf] && $scan_by_leaf} {
    source flow/scan_reorder.tcl
    foreach {chain clock} $scan_chains {
        reorder_chain $chain
    }
}

# Time the ports against the built tree
set ::clock_tree_built 1
source flow/constraints.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew
report_clock_skew -hold
puts "clock_tree: tree built, setup WNS [format %.1f [worst_slack -max]] ps, hold WNS [format %.1f [worst_slack -min]] ps"

# Report where the SRAMs' clock arrives among the registers', on the one tree
set srams [get_cells -quiet -filter "ref_name =~ fakeram*" *]
if {[llength $srams]} {
    set registers {}
    foreach pin [all_registers -edge_triggered -clock_pins] {
        if {![string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
            lappend registers [get_property $pin arrival_max_rise]
        }
    }
    set memories [lmap cell $srams {get_property [get_pins -of_objects $cell -filter "name == clk"] arrival_max_rise}]
    puts [format "clock_tree: SRAM clocks arrive at %.0f to %.0f ps, registers at %.0f to %.0f ps" \
        [tcl::mathfunc::min {*}$memories] [tcl::mathfunc::max {*}$memories] \
        [tcl::mathfunc::min {*}$registers] [tcl::mathfunc::max {*}$registers]]
}

# Repair setup at both corners, with the spine trees held as planned and
# buffered for slew alone
repair_design
if {[info exists spine_layers]} {
    hold_spine 1
}
repair_timing -setup -setup_margin $setup_margin
if {[info exists spine_layers]} {
    hold_spine 0
}

# Put one delay stage ahead of the SRAM loads of each net that misses hold there
# Each address, data and enable net fans out to several SRAMs, so a stage on
# the shared branch serves every pin behind it and hold repair adds the rest.
unset_dont_use $hold_cells
set srams [get_cells -quiet -filter "ref_name =~ fakeram*" *]
set sram_pins {}
set late_nets {}
foreach pin [get_pins -quiet -of_objects $srams -filter "direction == input"] {
    if {[get_name $pin] eq "clk"} {
        continue
    }
    lappend sram_pins $pin
    set slack [get_property $pin slack_min]
    if {$slack ne "" && $slack < $hold_margin} {
        dict lappend late_nets [get_full_name [get_nets -of_objects $pin]] [get_full_name $pin]
    }
}
set stages 0
dict for {net loads} $late_nets {
    insert_buffer -buffer_cell [lindex $hold_cells end] -load_pins $loads -load_pins_on_diff_nets \
        -buffer_name sram_hold -net_name sram_hold
    incr stages
}
puts "clock_tree: [llength $sram_pins] SRAM inputs, $stages delay stages ahead of them"

# Repair hold at both corners, SRAM inputs and ports included
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin {*}$::env(HOLD_OPTIONS)
detailed_placement
check_placement

estimate_parasitics -placement
source flow/figures.tcl
report_figures clock_tree

write_db $build/8_clock_tree.odb
write_def $build/8_clock_tree.def
