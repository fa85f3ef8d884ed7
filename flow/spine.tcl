# Spine buses of the top
#
# A spine net is a signal net that reaches an input or output of a slice other
# than its clock, followed through the repeaters that repair_design and the
# plan below put on it.

# Nets of the spine trees, by name
proc spine_tree_nets {} {
    set block [ord::get_db_block]
    set todo {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[string match -nocase clk* [[$iterm getMTerm] getName]]} {
                continue
            }
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && ![llength [$net getBTerms]]} {
                lappend todo $net
            }
        }
    }
    set seen {}
    while {[llength $todo]} {
        set net [lindex $todo end]
        set todo [lrange $todo 0 end-1]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![regexp {^(load_slew|spine_rep)[0-9]+$} [$inst getName]]} {
                continue
            }
            foreach other [$inst getITerms] {
                set next [$other getNet]
                if {$next ne "NULL" && [$next getSigType] eq "SIGNAL" && ![llength [$next getBTerms]]} {
                    lappend todo $next
                }
            }
        }
    }
    return [dict keys $seen]
}

# Give the spine trees the spine's layers, for the estimates, the repairs and
# the routers
proc spine_layers {layers} {
    set nets [spine_tree_nets]
    set_net_routing -layers $layers [get_nets $nets]
    puts "spine: [llength $nets] spine nets on $layers"
}

proc iterm_centre {iterm} {
    set box [$iterm getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Plan the repeaters of each net that a top cell drives into the slices
# Each slice column that the net reaches gets a tap buffer for its pins and,
# towards a further column, a chain buffer beside it, so that no stage drives
# both a column's branches and the wire to the next column. A column within
# `near` um of the driver gets none.
proc plan_spine_repeaters {chain_cell tap_cell near band} {
    set block [ord::get_db_block]
    set work {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} {
            continue
        }
        set driver ""
        set columns {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } elseif {[[$inst getMaster] isBlock] && ![string match -nocase clk* [[$iterm getMTerm] getName]]} {
                dict lappend columns [lindex [$inst getLocation] 0] $iterm
            }
        }
        if {$driver eq "" || ![dict size $columns] || [[[$driver getInst] getMaster] isBlock]} {
            continue
        }
        lappend work [list $driver $columns]
    }
    # Spread the repeaters over a band along the middle of the spine, in the
    # order of their drivers. On the drivers' own rows, next to the slices'
    # pins, the global routes of the chains took detours of up to 1.8 times.
    set dbu [$block getDbUnitsPerMicron]
    set bottoms {}
    set tops {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend bottoms [[$inst getBBox] yMin]
            lappend tops [[$inst getBBox] yMax]
        }
    }
    set middle [expr {([tcl::mathfunc::max {*}$bottoms] + [tcl::mathfunc::min {*}$tops]) / 2.0 / $dbu}]
    set ranked [lsort -real -index 1 [lmap item $work {list $item [lindex [iterm_centre [lindex $item 0]] 1]}]]
    set count [llength $ranked]
    set taps 0
    set chains 0
    set rank 0
    foreach entry $ranked {
        set item [lindex $entry 0]
        lassign $item driver columns
        lassign [iterm_centre $driver] driver_x
        set track_y [expr {$middle - $band / 2.0 + $band * $rank / max(1, $count - 1)}]
        incr rank
        set sides {west {} east {}}
        dict for {column iterms} $columns {
            set sum 0.0
            foreach iterm $iterms {
                set sum [expr {$sum + [lindex [iterm_centre $iterm] 0]}]
            }
            set x [expr {$sum / [llength $iterms]}]
            dict lappend sides [expr {$x < $driver_x ? "west" : "east"}] [list [expr {abs($x - $driver_x)}] $x $iterms]
        }
        dict for {side entries} $sides {
            set next ""
            foreach entry [lsort -real -decreasing -index 0 $entries] {
                lassign $entry distance x iterms
                set loads [lmap iterm $iterms {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
                if {$distance < $near} {
                    continue
                }
                set tap [insert_buffer -buffer_cell $tap_cell -load_pins [get_pins $loads] \
                    -location [list $x $track_y] -buffer_name spine_rep -net_name spine]
                incr taps
                set input "[get_full_name $tap]/A"
                if {$next ne ""} {
                    set chain [insert_buffer -buffer_cell $chain_cell -load_pins [get_pins [list $input $next]] \
                        -location [list $x $track_y] -buffer_name spine_rep -net_name spine]
                    incr chains
                    set input "[get_full_name $chain]/A"
                }
                set next $input
            }
        }
    }
    puts "spine: $taps tap and $chains chain repeaters planned on [llength $work] nets that the top drives into the slices"
}

# Size the planned repeaters up the ladder until every pin that they drive
# meets its slew limit on the estimated wires, and the slew target of the
# spine where that is tighter. The target leaves room for the coupling of the
# routed buses, which the estimate does not see.
proc size_spine_repeaters {ladder rounds target} {
    set_max_transition $target [current_design]
    for {set round 1} {$round <= $rounds} {incr round} {
        estimate_parasitics -placement
        utl::redirectStringBegin
        report_check_types -max_slew -violators
        set text [utl::redirectStringEnd]
        set grow {}
        foreach line [split $text \n] {
            if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
                continue
            }
            foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects [get_pins -quiet $pin]] \
                    -filter "direction == output"] {
                set name [get_full_name $driver]
                set inst [string range $name 0 [expr {[string last / $name] - 1}]]
                if {[string match spine_rep* $inst]} {
                    dict set grow $inst 1
                }
            }
        }
        set grown 0
        foreach inst [dict keys $grow] {
            set at [lsearch $ladder [get_property [get_cells $inst] ref_name]]
            if {$at >= 0 && $at < [llength $ladder] - 1} {
                replace_cell [get_cells $inst] [lindex $ladder [expr {$at + 1}]]
                incr grown
            }
        }
        puts "spine: sizing round $round, $grown repeaters one size up"
        if {!$grown} {
            set_max_transition 1e6 [current_design]
            return
        }
    }
    error "spine: planned repeaters still break slew limits after $rounds rounds"
}

# The planned repeaters, by name
proc spine_repeaters {} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match spine_rep* [$inst getName]]} {
            lappend names [$inst getName]
        }
    }
    return $names
}

# Hold the spine trees and the planned repeaters as they stand, or let go
proc hold_spine {hold} {
    set nets [get_nets [spine_tree_nets]]
    set cells [get_cells [spine_repeaters]]
    if {$hold} {
        set_dont_touch $nets
        set_dont_touch $cells
    } else {
        unset_dont_touch $nets
        unset_dont_touch $cells
    }
    puts "spine: [llength $nets] spine nets and [llength $cells] planned repeaters [expr {$hold ? "held" : "let go"}]"
}

# Hold the planned repeaters and the nets that they drive, so that
# repair_design buffers only the nets ahead of them
proc hold_planned_repeaters {} {
    set names [spine_repeaters]
    set nets {}
    foreach name $names {
        lappend nets [[[[ord::get_db_block] findInst $name] findITerm Y] getNet]
    }
    set_dont_touch [get_cells $names]
    set_dont_touch [get_nets [lmap net $nets {$net getName}]]
    puts "spine: [llength $names] planned repeaters and the nets that they drive held"
}
