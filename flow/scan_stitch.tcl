# Scan stitch by location

set level $::env(LEVEL)
set build $::env(BUILD)
source flow/settings/$level.tcl
source flow/liberty.tcl
read_db $build/7_global.odb
set scan_free 1
source flow/constraints.tcl
set_thread_count $::env(THREADS)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign [list [[$block getDieArea] xMax] [[$block getDieArea] yMax]] die_x die_y

# Find the port that clocks a pin, through clock gates and buffers
proc clock_source {iterm} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver $other
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set cell [$driver getInst]
        set iterm [$cell findITerm CLK]
        if {$iterm eq "NULL"} {
            set iterm [$cell findITerm A]
        }
        if {$iterm eq "NULL"} {
            return ""
        }
    }
    return ""
}

# Collect scan cells with their scan input, output and clock port
# A reset flop's scan input is the A1 pin of the mux in front of it.
set cells {}
foreach instance [$block getInsts] {
    set master [[$instance getMaster] getName]
    if {[string match SDFH* $master]} {
        set scan_pin [$instance findITerm SI]
    } elseif {[string match DFFASRHQN* $master]} {
        set mux [$block findInst "[$instance getName]_scan_mux"]
        if {$mux eq "NULL"} {
            continue
        }
        set scan_pin [$mux findITerm A1]
    } else {
        continue
    }
    set clock [clock_source [$instance findITerm CLK]]
    lassign [$instance getLocation] x y
    dict lappend cells $clock [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $scan_pin [$instance findITerm QN]]
}
dict for {clock members} $cells {
    puts "scan: [llength $members] cells on $clock"
}

# Order cells in a U from the scan pins' edge and back, one strip a chain
# Depth is the distance from the edge of the scan pins and lateral the place along it.
proc chain_order {members edge strips band die_x die_y} {
    set placed {}
    foreach member $members {
        lassign $member x y
        switch $edge {
            bottom { set depth $y; set lateral $x }
            top { set depth [expr {$die_y - $y}]; set lateral $x }
            left { set depth $x; set lateral $y }
            right { set depth [expr {$die_x - $x}]; set lateral $y }
        }
        lappend placed [list $lateral $depth $member]
    }
    set placed [lsort -real -index 0 $placed]
    set count [llength $placed]
    set orders {}
    for {set strip 0} {$strip < $strips} {incr strip} {
        set part [lrange $placed [expr {$strip * $count / $strips}] [expr {($strip + 1) * $count / $strips - 1}]]
        set half [expr {[llength $part] / 2}]
        set out [lrange $part 0 [expr {$half - 1}]]
        set back [lrange $part $half end]
        set order {}
        foreach {leg direction} [list $out increasing $back decreasing] {
            set keyed {}
            foreach item $leg {
                lassign $item lateral depth member
                set row [expr {int($depth / $band)}]
                set sweep [expr {$row % 2 ? -$lateral : $lateral}]
                lappend keyed [list $row $sweep $member]
            }
            set keyed [lsort -real -index 1 $keyed]
            set keyed [lsort -integer -$direction -index 0 $keyed]
            foreach item $keyed {
                lappend order [lindex $item 2]
            }
        }
        lappend orders $order
    }
    return $orders
}

# Remove a net that nothing reads, with the tie cells and buffers that drove it
proc remove_unread {net} {
    if {[llength [$net getBTerms]]} {
        return
    }
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return
        }
        lappend drivers [$iterm getInst]
    }
    set inputs {}
    foreach cell $drivers {
        if {![regexp {^(TIE|BUF|INV|HB)} [[$cell getMaster] getName]]} {
            return
        }
        foreach iterm [$cell getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs [$iterm getNet]
            }
        }
    }
    foreach cell $drivers {
        odb::dbInst_destroy $cell
    }
    odb::dbNet_destroy $net
    foreach input [lsort -unique $inputs] {
        remove_unread $input
    }
}

# Move a scan output port from the constant that the text left on it to the chain's last cell
proc connect_output {bterm scan_out} {
    set old [$bterm getNet]
    if {$old ne "NULL"} {
        $bterm disconnect
        remove_unread $old
    }
    $bterm connect [$scan_out getNet]
}

# Stitch each clock's chains
set chains_of {}
foreach {chain clock} $scan_chains {
    dict lappend chains_of $clock $chain
}
dict for {clock members} $cells {
    if {![dict exists $chains_of $clock]} {
        error "scan: [llength $members] scan cells on '$clock', which has no chain"
    }
}
dict for {clock chains} $chains_of {
    if {![dict exists $cells $clock]} {
        error "scan: no scan cells on $clock for chains $chains"
    }
    set edge [[lindex [[$block findBTerm "scan_in\[[lindex $chains 0]\]"] getBPins] 0] getBBox]
    set edge [expr {[$edge yMax] <= $dbu * 5 ? "bottom" : [$edge xMin] <= $dbu * 5 ? "left" : [$edge yMin] >= ($die_y - 5 * $dbu) ? "top" : "right"}]
    set orders [chain_order [dict get $cells $clock] $edge [llength $chains] $scan_band [expr {$die_x / double($dbu)}] [expr {$die_y / double($dbu)}]]
    foreach chain $chains order $orders {
        set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
        foreach member $order {
            lassign $member x y scan_pin scan_out
            set cell [$scan_pin getInst]
            set kept [$cell isDoNotTouch]
            $cell setDoNotTouch 0
            $scan_pin connect $net
            $cell setDoNotTouch $kept
            set net [$scan_out getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "[[$scan_out getInst] getName]_scan_out"]
                $scan_out connect $net
            }
        }
        connect_output [$block findBTerm "scan_out\[$chain\]"] [lindex [lindex $order end] 3]
        puts "scan: chain $chain on $clock, [llength $order] cells, from the $edge edge"
    }
}
global_connect

# The top's spine buses get their planned repeaters first, each sized for the
# slew limits of the pins that it drives
if {[info exists spine_layers]} {
    source flow/spine.tcl
    spine_layers $spine_layers
    plan_spine_repeaters $spine_chain_repeater $spine_tap_repeater $spine_near $spine_band
    size_spine_repeaters $spine_repeater_ladder 8 $spine_slew_target
    hold_planned_repeaters
}

# Repair slew, load and fanout, then setup, then legalize
set design_options {}
if {[info exists max_wire_length]} {
    lappend design_options -max_wire_length $max_wire_length
}
estimate_parasitics -placement
repair_design {*}$design_options
puts "place: setup WNS [format %.1f [worst_slack -max]] ps before timing repair"
report_checks -path_delay max -group_path_count 20 -format end > $build/placed.unrepaired.txt
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 >> $build/placed.unrepaired.txt

# Setup repair sizes the cells along the spine but buffers none of its trees
# again: buffered anew as a whole, they took three times the repeaters
if {[info exists spine_layers]} {
    hold_spine 1
}
repair_timing -setup -setup_margin $setup_margin
detailed_placement

# Repair once more on legal places, which finds port drivers that the first pass left small
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
if {[info exists spine_layers]} {
    hold_spine 0
}
check_placement -verbose

write_db $build/placed.odb
write_def $build/placed.def
write_verilog $build/placed.v
