# Top abstract

set build $::env(BUILD)
source flow/settings/$::env(LEVEL).tcl
read_db $build/final.odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set top_level [[$tech findLayer [lindex [split $routing_layers -] 1]] getRoutingLevel]

# Find whether a special wire box lies above the routing layers
proc above_routing {box} {
    if {![$box isVia]} {
        return [expr {[[$box getTechLayer] getRoutingLevel] > $::top_level}]
    }
    set via [$box getTechVia]
    if {$via eq "NULL"} {
        set via [$box getBlockVia]
    }
    return [expr {[[$via getTopLayer] getRoutingLevel] > $::top_level}]
}

# Make the grid's straps above the routing layers the supply pins
# Their wires and vias come out of this session's copy of the layout, so that
# the abstract blocks the routing layers alone and leaves the straps open for
# the chip's grid to land on.
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach pin [$bterm getBPins] {
        odb::dbBPin_destroy $pin
    }
    set pin [odb::dbBPin_create $bterm]
    set straps 0
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {![above_routing $box]} {
                continue
            }
            if {![$box isVia]} {
                odb::dbBox_create $pin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
                incr straps
            }
            odb::dbSBox_destroy $box
        }
    }
    $pin setPlacementStatus FIRM
    puts "abstract: [$net getName] pin of $straps straps"
}

# Block every routing layer over the whole outline
write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT)

# Open the keep-out again
# The chip places its thermal sensor and process monitor in the south-east
# corner and routes to them there, so each outline-wide obstruction is split
# into two boxes around the keep-out.
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {[$die xMax] / double($dbu)}]
set height [expr {[$die yMax] / double($dbu)}]
set west [expr {$width - $keepout_size}]
set whole [format {RECT  0 0 %g %g ;} $width $height]
set split [format {RECT  0 0 %g %g ;\n     RECT  %g %g %g %g ;} $west $height $west $keepout_size $width $height]
set file [open $::env(ABSTRACT)]
set text [read $file]
close $file
set count [regsub -all -- [string map {. \\.} $whole] $text [string map {\\n \n} $split] text]
if {$count == 0} {
    error "abstract: no obstruction over the whole outline to open the keep-out in"
}
set file [open $::env(ABSTRACT) w]
puts -nonewline $file $text
close $file
puts "abstract: keep-out of $keepout_size um opened on $count layers"
