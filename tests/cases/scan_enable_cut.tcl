# Slice layout with one scan flop held out of shift

set level dir_slice
source flow/settings/$level.tcl
source flow/lef.tcl
read_def build/$level/placed.def

# Tie low the scan enable of the second flop on chain 0
# The chain stays stitched, so only a shift simulation can see the fault.
set block [ord::get_db_block]
set first [lindex [[[$block findBTerm "scan_in\[0\]"] getNet] getITerms] 0]
set second ""
foreach iterm [[[[$first getInst] findITerm QN] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
        set second [$iterm getInst]
    }
}
set low [odb::dbNet_create $block scan_enable_cut]
set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_R] scan_enable_cut_tie]
[$tie findITerm L] connect $low
[$second findITerm SE] disconnect
[$second findITerm SE] connect $low
puts "case: SE of [$second getName] tied low"

file mkdir build/checks/cases
write_def build/checks/cases/scan_enable_cut.def
