# Slice layout with a scan input that also feeds logic

set level dir_slice
source flow/settings/$level.tcl
source flow/lef.tcl
read_def build/$level/placed.def

# Move one input of a functional gate onto the scan_in[0] net
# The chain stays intact, so only the check of the scan input's loads sees it.
set block [ord::get_db_block]
set scan [[$block findBTerm "scan_in\[0\]"] getNet]
foreach instance [$block getInsts] {
    if {[string match NAND2x* [[$instance getMaster] getName]]} {
        set pin [$instance findITerm A]
        $pin disconnect
        $pin connect $scan
        puts "case: [$instance getName]/A moved onto [$scan getName]"
        break
    }
}

file mkdir build/checks/cases
write_def build/checks/cases/scan_in_stray_load.def
