# Stage figures

# Print and keep the slack at each corner, the cell count and the utilization
proc report_figures {stage} {
    global build
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
    set used 0.0
    set cell_area 0.0
    set cells 0
    foreach instance [$block getInsts] {
        set master [$instance getMaster]
        if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL} || [string match FILLER* [$master getName]]} {
            continue
        }
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        set used [expr {$used + $area}]
        if {![$master isBlock] && ![string match TAPCELL* [$master getName]]} {
            set cell_area [expr {$cell_area + $area}]
            incr cells
        }
    }
    set figures [open [expr {[string match /* $stage] ? "$stage.figures" : "$build/$stage.figures"}] w]
    foreach scene {slow fast} {
        set setup [worst_slack -max -scene $scene]
        set total [total_negative_slack -max -scene $scene]
        set hold [worst_slack -min -scene $scene]
        puts "$stage: $scene setup WNS [format %.1f $setup] ps, TNS [format %.1f $total] ps, hold WNS [format %.1f $hold] ps"
        puts $figures "setup_wns_${scene}_ps [format %.1f $setup]"
        puts $figures "setup_tns_${scene}_ps [format %.1f $total]"
        puts $figures "hold_wns_${scene}_ps [format %.1f $hold]"
    }
    set utilization [expr {100.0 * $used / $core_area}]
    puts "$stage: $cells cells, [format %.0f $cell_area] um2 of cells, utilization [format %.1f $utilization]%"
    puts $figures "cells $cells"
    puts $figures "cell_area_um2 [format %.1f $cell_area]"
    puts $figures "utilization_pct [format %.1f $utilization]"
    close $figures
}
