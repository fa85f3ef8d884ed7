# Top layout with a wide channel and a cell in the keep-out

set level anchoveta_dir
source flow/settings/$level.tcl
source flow/lef.tcl
read_def build/$level/placed.def
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Move slice 5 east by 3 um, which widens the channel west of it to about 15 um
set slice [$block findInst "g_slice\\\[5\\\].u_slice"]
lassign [$slice getLocation] x y
$slice setPlacementStatus PLACED
$slice setLocation [expr {$x + 3 * $dbu}] $y
puts "case: [$slice getName] moved east by 3 um"

# Move one spine cell into the middle of the keep-out
set die [$block getDieArea]
foreach instance [$block getInsts] {
    if {[string match BUF* [[$instance getMaster] getName]]} {
        $instance setLocation [expr {[$die xMax] - 20 * $dbu}] [expr {[$die yMin] + 20 * $dbu}]
        puts "case: [$instance getName] moved into the keep-out"
        break
    }
}

file mkdir build/checks/cases
write_def build/checks/cases/targets_wide_channel.def
