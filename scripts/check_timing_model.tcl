# Timing model read-back

set level anchoveta_dir
set build $::env(BUILD)
set out $::env(OUT)
set tolerance 3.0
set arcs {
    core0_req_valid setup
    core0_req_valid hold
    mem_rsp_valid setup
    mem_rsp_valid hold
    core0_rsp_valid output
    mem_req_valid output
}
file mkdir $out

# Read the model
set file [open $::env(MODEL)]
set model [read $file]
close $file

# Find the brace that closes the one at an index
proc closing_brace {text open} {
    set depth 0
    for {set index $open} {$index < [string length $text]} {incr index} {
        switch -- [string index $text $index] {
            "\{" {incr depth}
            "\}" {
                if {[incr depth -1] == 0} {
                    return $index
                }
            }
        }
    }
    error "model: unbalanced braces in $::env(MODEL)"
}

# List the timing groups of a pin
proc timing_groups {port} {
    set at [string first "pin(\"$port\")" $::model]
    if {$at < 0} {
        error "model: no pin $port in $::env(MODEL)"
    }
    set open [string first "\{" $::model $at]
    set pin [string range $::model $open [closing_brace $::model $open]]
    set groups {}
    set at 0
    while {[set at [string first "timing()" $pin $at]] >= 0} {
        set open [string first "\{" $pin $at]
        set at [closing_brace $pin $open]
        lappend groups [string range $pin $open $at]
    }
    return $groups
}

# Find the one group of a pin with a timing type, early or late
proc timing_group {port type {early 0}} {
    set found {}
    foreach group [timing_groups $port] {
        if {[regexp "timing_type : $type;" $group] && [string match *sdf_cond* $group] == $early} {
            lappend found $group
        }
    }
    if {[llength $found] != 1} {
        error "model: $port has [llength $found] $type groups[expr {$early ? { of early times} : {}}]"
    }
    regexp {related_pin : "([^"]+)"} [lindex $found 0] -> clock
    return [list $clock [lindex $found 0]]
}

# Read a table's first row and the axes of its template
proc first_row {group table} {
    if {![regexp [format {%s\((\w+)\) \{\s*values\("([^"]*)"} $table] $group -> template row]} {
        error "model: no $table table"
    }
    if {![regexp [format {lu_table_template\(%s\) \{([^\}]*)\}} $template] $::model -> axes]
        || ![regexp {variable_1 : (\w+);} $axes -> first_variable]
        || ![regexp {index_1\("([^"]+)"\)} $axes -> first_index]} {
        error "model: no template $template"
    }
    set second_variable {}
    set second_index {}
    regexp {variable_2 : (\w+);} $axes -> second_variable
    regexp {index_2\("([^"]+)"\)} $axes -> second_index
    if {[lindex [split $first_index ,] 0] != 0} {
        error "model: $table starts at a $first_variable of $first_index, not 0"
    }
    return [list [split $row ,] $second_variable [split $second_index ,]]
}

# Interpolate a row along its axis, past its ends on the nearest segment
proc interpolate {values axis point} {
    set index 0
    while {$index < [llength $axis] - 2 && $point > [lindex $axis $index+1]} {
        incr index
    }
    lassign [lrange $axis $index $index+1] low high
    lassign [lrange $values $index $index+1] low_value high_value
    return [expr {$low_value + ($high_value - $low_value) * ($point - $low) / ($high - $low)}]
}

# Read the routed layout with the blocks' views of the corner
set role [dict get {SS slow TT typical FF fast} $::env(CORNER)]
source flow/settings/$level.tcl
set block_libs [lmap view $block_views {string cat $view _ $role .lib}]
source flow/liberty.tcl
read_db $build/final.odb
set_thread_count $::env(THREADS)

# Time as the model was written, without the port driving cells
set source [open $::env(SDC)]
set sdc [open $out/model.sdc w]
foreach line [split [read $source] \n] {
    if {![string match set_driving_cell* $line]} {
        puts $sdc $line
    }
}
close $source
close $sdc
set ::clock_tree_built 1
read_sdc $out/model.sdc
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

# Find the worst check margin from an input to the registers of a clock
# The model's margin is the data delay less the clock latency plus the
# register's own setup or hold time, and it keeps the OCV derates.
proc routed_margin {port type edge clock} {
    set_input_delay 0 -clock $clock [get_ports $port]
    set delay [expr {$type eq "setup" ? "max" : "min"}]
    set worst {}
    foreach end [find_timing_paths -${edge}_from [get_ports $port] -path_delay $delay -group_path_count 1000 \
            -endpoint_path_count 1] {
        if {![$end is_check] || [get_name [$end target_clk]] ne $clock} {
            continue
        }
        set margin [expr {$type eq "setup"
            ? [$end data_arrival_time] - [$end target_clk_delay] + [$end margin]
            : [$end target_clk_delay] - [$end data_arrival_time] + [$end margin]}]
        if {$worst eq "" || $margin > $worst} {
            set worst $margin
        }
    }
    if {$worst eq ""} {
        error "model: no $type check from $port to $clock in the layout"
    }
    return [expr {$worst * 1e12}]
}

# Find the latest or earliest arrival at an output from a clock's edge
proc routed_arrival {port delay edge clock} {
    set arrival {}
    foreach end [find_timing_paths -${edge}_to [get_ports $port] -path_delay $delay -group_path_count 100] {
        if {[get_name [$end source_clk]] eq $clock} {
            set arrival [expr {[$end data_arrival_time] * 1e12}]
        }
    }
    if {$arrival eq ""} {
        error "model: no path from $clock to $port in the layout"
    }
    return $arrival
}

# Print one comparison and count it if it is off
set compared 0
set missed 0
proc compare {arc model routed {note ""}} {
    set off [expr {round(($routed - $model) * 100) / 100.0}]
    set verdict [expr {abs($off) <= $::tolerance ? "" : ", MISS"}]
    puts [format "model: %s: model %.2f ps, routed %.2f ps%s, off %.2f ps%s" $arc $model $routed $note $off $verdict]
    incr ::compared
    if {$verdict ne ""} {
        incr ::missed
    }
}

# Compare the check arcs of the inputs
foreach {port type} $arcs {
    if {$type eq "output"} {
        continue
    }
    lassign [timing_group $port ${type}_rising] clock group
    foreach edge {rise fall} {
        lassign [first_row $group ${edge}_constraint] row variable axis
        if {$variable ne "constrained_pin_transition" || [lindex $axis 0] != 0} {
            error "model: ${edge}_constraint of $port does not start at a data slew of 0"
        }
        compare "$port $type $edge to $clock" [lindex $row 0] [routed_margin $port $type $edge $clock]
    }
}

# Time the outputs with their own wire as the whole load, the model's first point
foreach {port type} $arcs {
    if {$type eq "output"} {
        set_load 0 [get_ports $port]
    }
}
set with_ocv {}
foreach {port type} $arcs {
    if {$type ne "output"} {
        continue
    }
    set clock [lindex [timing_group $port rising_edge] 0]
    foreach delay {max min} {
        foreach edge {rise fall} {
            dict set with_ocv $port $delay $edge [routed_arrival $port $delay $edge $clock]
        }
    }
}

# Compare the clock-to-output arcs without the OCV derates
# The model keeps its delay arcs free of the derates, because the chip's
# analysis derates them again as cell arcs.
unset_timing_derate
foreach {port type} $arcs {
    if {$type ne "output"} {
        continue
    }
    with_output_to_variable net [list report_net -digits 4 $port]
    if {![regexp {Total capacitance: (\S+)} $net -> load]} {
        error "model: no load on $port"
    }
    foreach {delay early} {max 0 min 1} {
        lassign [timing_group $port rising_edge $early] clock group
        foreach edge {rise fall} {
            lassign [first_row $group cell_$edge] row variable axis
            if {$variable ne "total_output_net_capacitance"} {
                error "model: cell_$edge of $port is indexed by $variable"
            }
            set routed [routed_arrival $port $delay $edge $clock]
            set note [format " (%.2f ps with OCV)" [dict get $with_ocv $port $delay $edge]]
            compare "$port [expr {$early ? "early" : "late"}] $edge from $clock at [format %.2f $load] fF" \
                [interpolate $row $axis $load] $routed $note
        }
    }
}

if {$missed} {
    puts "model: FAIL, $missed of $compared arcs off by more than $tolerance ps"
    exit 1
}
puts "model: PASS, $compared arcs within $tolerance ps"
