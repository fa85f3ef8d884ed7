# Flat timing across the hierarchy

set level $::env(LEVEL)
set mode $::env(MODE)
set role $::env(CORNER)
set out $::env(OUT)
file mkdir $out
set report $out/${level}_${mode}_$role

# Stop at once if a netlist or a parasitics file is missing
set netlists [list $::env(NETLIST)]
set parasitics [list $::env(SPEF)]
if {$level eq "anchoveta_dir"} {
    lappend netlists $::env(SLICE_NETLIST)
    lappend parasitics $::env(SLICE_SPEF)
}
set missing {}
foreach path [concat $netlists $parasitics] {
    if {![file exists $path]} {
        lappend missing $path
    }
}
if {[llength $missing]} {
    error "flat: missing [join $missing {, }]"
}

# Read the cells and SRAMs of one corner, and the slice as its netlist
# No LEF is read, so that the design links as a timing network that keeps the
# slice instances, which read_spef -path needs.
set macros {fakeram_256x128 fakeram7_64x256 fakeram_256x64}
set block_libs {}
set dont_use {}
set ::env(CORNER) [dict get {slow SS fast FF} $role]
source flow/liberty.tcl
foreach netlist [lreverse $netlists] {
    read_verilog $netlist
}
link_design $level
set_thread_count $::env(THREADS)
puts "flat: $level linked from [join [lreverse $netlists] {, }]"

# Annotate the top's wires, then each slice's under its instance
read_spef [lindex $parasitics 0]
set slices {}
foreach instance [get_cells *] {
    if {[get_property $instance ref_name] eq "dir_slice"} {
        lappend slices [get_full_name $instance]
    }
}
foreach instance $slices {
    read_spef -path $instance [lindex $parasitics 1]
}
puts "flat: parasitics from [lindex $parasitics 0] and [llength $slices] slice instances"

# Propagate the clocks once a tree drives the registers
# Before the tree a clock port drives every register itself, and ideal clocks
# stand in for the tree that is still to come.
set fanout 0
foreach port [get_ports {clk_core clk_mem}] {
    set fanout [expr {max($fanout, [llength [get_pins -of_objects [get_nets -of_objects $port]]])}]
}
set clock_tree_built [expr {$fanout <= 16}]
# A revision of the level may bring its own constraints for a mode
set sdc constraints/${level}_$mode.sdc
if {[info exists ::env(SDC_$mode)]} {
    set sdc $::env(SDC_$mode)
}

# Find the port reference among the top level's own registers
# The constraints count port budgets from the register nearest the mean clock
# arrival. The top's own timing sees the slices through their views, so that
# mean covers the top level's registers only. Flat, every slice register would
# join it and move the reference, so the top's constraints are read with this
# search in place of their own.
proc top_reference {clock} {
    if {!$::clock_tree_built} {
        return [list -clock $clock]
    }
    set_propagated_clock [all_clocks]
    set arrivals {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set instance [get_full_name [$pin instance]]
        if {[lsearch -exact $::slices [lindex [split $instance /] 0]] >= 0} {
            continue
        }
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        dict set arrivals $pin [expr {($early + $late) / 2}]
    }
    if {![dict size $arrivals]} {
        error "flat: no top-level register on $clock"
    }
    set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
    set ranked [lmap {pin time} $arrivals {list [expr {abs($time - $mean)}] [get_full_name $pin] $pin $time}]
    lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] gap name pin time
    puts [format "flat: %s port reference %s at %.1f ps, mean of %d top-level registers %.1f ps" \
        $clock $name $time [dict size $arrivals] $mean]
    return [list -clock $clock -reference_pin $pin]
}

if {$level eq "anchoveta_dir"} {
    set file [open $sdc]
    set text [read $file]
    close $file
    set count [regsub -all {\[at_mean_arrival ([a-z_]+)\]} $text {[top_reference \1]} text]
    if {$count == 0} {
        error "flat: $sdc takes no port reference from the mean clock arrival"
    }
    set sdc $out/${level}_${mode}_$role.sdc
    set file [open $sdc w]
    puts -nonewline $file $text
    close $file
}
read_sdc $sdc
if {$clock_tree_built} {
    set_propagated_clock [all_clocks]
}
puts "flat: $mode constraints from $sdc at the $role corner, [expr {$clock_tree_built ? "propagated" : "ideal"}] clocks"

# Give the SRAMs the derate of their typical-only view, as the slice's constraints do
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# Report slack and the worst paths
set figures [dict create \
    setup_wns_ps [worst_slack -max] setup_tns_ps [total_negative_slack -max] \
    hold_wns_ps [worst_slack -min] hold_tns_ps [total_negative_slack -min]]
report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 1 > $report.paths.txt
report_checks -path_delay min -group_path_count 10 -digits 1 >> $report.paths.txt
report_checks -path_delay max -group_path_count 5 -format end -digits 1
report_checks -path_delay min -group_path_count 5 -format end -digits 1

# Report insertion delay and skew of each clock over all its sinks, slices included
if {$clock_tree_built} {
    foreach clock [all_clocks] {
        set name [get_name $clock]
        set arrivals [lmap pin [all_registers -clock $clock -clock_pins] {get_property $pin arrival_max_rise}]
        set earliest [tcl::mathfunc::min {*}$arrivals]
        set latest [tcl::mathfunc::max {*}$arrivals]
        dict set figures ${name}_insertion_min_ps $earliest
        dict set figures ${name}_insertion_max_ps $latest
        dict set figures ${name}_skew_ps [expr {$latest - $earliest}]
    }
    report_clock_latency > $report.clocks.txt
}

# Write the figures
set file [open $report.figures w]
dict for {name value} $figures {
    puts $file "$name [format %.1f $value]"
    puts "flat: $name [format %.1f $value]"
}
close $file

# Fail on a negative slack
if {[dict get $figures setup_wns_ps] < 0 || [dict get $figures hold_wns_ps] < 0} {
    error "flat: $level $mode at the $role corner has negative slack, see $report.paths.txt"
}
