# Placement checks and timing

set level $::env(LEVEL)
set build $::env(BUILD)
set mode $::env(MODE)
source flow/settings/$level.tcl
source flow/liberty.tcl
read_db $build/placed.odb
set scan_free 0
source flow/constraints.tcl
set_thread_count $::env(THREADS)
set block [ord::get_db_block]
set report $build/placed.$mode

# Check that every endpoint is constrained
# In shift, OpenSTA passes no edge through a clock gate whose SE is held at 1,
# so registers behind gates read as unclocked there and only func is held to it.
utl::redirectStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
set setup_log [utl::redirectStringEnd]
puts -nonewline $setup_log
if {$mode eq "func" && [string trim $setup_log] ne ""} {
    error "report: check_setup is not clean in $mode"
}

# Check that macros are fixed, inside the core and apart
set core [$block getCoreArea]
set macro_boxes {}
foreach instance [$block getInsts] {
    if {![[$instance getMaster] isBlock]} {
        continue
    }
    set box [$instance getBBox]
    set name [$instance getName]
    if {[$instance getPlacementStatus] ni {FIRM LOCKED COVER}} {
        error "report: macro $name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "report: macro $name lies outside the core"
    }
    foreach {other other_box} $macro_boxes {
        if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax]
            && [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
            error "report: macros $name and $other overlap"
        }
    }
    lappend macro_boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
puts "report: [expr {[llength $macro_boxes] / 2}] macros fixed, inside the core and apart"

# Check that every supply pin is on its net
set unconnected 0
foreach instance [$block getInsts] {
    foreach iterm [$instance getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            puts "report: [$instance getName]/[[$iterm getMTerm] getName] has no supply"
            incr unconnected
        }
    }
}
if {$unconnected} {
    error "report: $unconnected supply pins are not connected"
}
foreach net {VDD VSS} {
    check_power_grid -net $net
}
check_placement

# Time the placed design with estimated wires
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -format end > $report.endpoints.txt
report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 1 > $report.paths.txt
report_checks -path_delay min -group_path_count 10 -digits 1 >> $report.paths.txt
set worst [worst_slack -max]
set total [total_negative_slack -max]
set hold [worst_slack -min]
puts "report: $mode setup WNS [format %.1f $worst] ps, TNS [format %.1f $total] ps, hold WNS [format %.1f $hold] ps"
set figures [open $report.figures w]
puts $figures "setup_wns_ps [format %.1f $worst]"
puts $figures "setup_tns_ps [format %.1f $total]"
puts $figures "hold_wns_ps [format %.1f $hold]"
close $figures
