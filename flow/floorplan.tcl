# Floorplan

set level $::env(LEVEL)
set build $::env(BUILD)
source flow/settings/$level.tcl
source flow/lef.tcl
source flow/liberty.tcl
read_verilog $build/synth.v
link_design $level
set_thread_count $::env(THREADS)

# Apply the design settings of the place-and-route tool, kept in the database
eval $::env(TOOL_SETTINGS)

# Read the constraints and stop at a query that matches nothing
set scan_free 1
source flow/constraints.tcl

# Make the die, rows and tracks from the plan
source $build/plan.tcl
initialize_floorplan -die_area $die_area -core_area $core_area -site asap7sc7p5t
source $kit/openRoad/make_tracks.tcl

# Remove the rows under a blockage, keeping the row pieces on either side
proc cut_rows {block x1 y1 x2 y2} {
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMax] <= $y1 || [$box yMin] >= $y2 || [$box xMax] <= $x1 || [$box xMin] >= $x2} {
            continue
        }
        set site [$row getSite]
        set step [$row getSpacing]
        lassign [$row getOrigin] x y
        set name [$row getName]
        set orient [$row getOrient]
        set direction [$row getDirection]
        set count [$row getSiteCount]
        odb::dbRow_destroy $row
        set left [expr {($x1 - $x) / $step}]
        if {$left > 0} {
            odb::dbRow_create $block ${name}_west $site $x $y $orient $direction [expr {min($left, $count)}] $step
        }
        set right_x [expr {$x + (($x2 - $x + $step - 1) / $step) * $step}]
        set right [expr {$count - ($right_x - $x) / $step}]
        if {$right > 0} {
            odb::dbRow_create $block ${name}_east $site $right_x $y $orient $direction $right $step
        }
    }
}

# Block the keep-out and the channels between blocks, for cells and rows
set block [ord::get_db_block]
set tech [ord::get_db_tech]
foreach blockage $blockages {
    lassign $blockage kind x1 y1 x2 y2
    set box [list [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1] [ord::microns_to_dbu $x2] [ord::microns_to_dbu $y2]]
    odb::dbBlockage_create $block {*}$box
    cut_rows $block {*}$box
    if {$kind eq "keepout"} {
        foreach layer {M1 M2 M3 M4 M5 M6 M7} {
            odb::dbObstruction_create $block [$tech findLayer $layer] {*}$box
        }
    }
    puts "floorplan: $kind blockage $x1 $y1 $x2 $y2"
}

write_db $build/1_floorplan.odb
write_def $build/1_floorplan.def
