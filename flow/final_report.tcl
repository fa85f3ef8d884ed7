# Routed timing

set level $::env(LEVEL)
set build $::env(BUILD)
set mode $::env(MODE)
source flow/settings/$level.tcl
source flow/corners.tcl
read_db $build/final.odb
set scan_free 0
set ::clock_tree_built 1
source flow/constraints.tcl
set_propagated_clock [all_clocks]
set_thread_count $::env(THREADS)

# Extract the routed wires and time with them
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $build/final.spef
read_spef $build/final.spef

# Report the worst paths, the clocks and the limits at both corners
set report $build/final.$mode
report_checks -path_delay max -group_path_count 20 -format end > $report.endpoints.txt
report_checks -path_delay min -group_path_count 20 -format end >> $report.endpoints.txt
report_checks -scene slow -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 1 > $report.paths.txt
report_checks -scene fast -path_delay min -group_path_count 10 -digits 1 >> $report.paths.txt
report_checks -scene slow -path_delay min -group_path_count 5 -digits 1 >> $report.paths.txt
report_clock_skew > $report.clocks.txt
report_clock_skew -hold >> $report.clocks.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report.limits.txt
source flow/figures.tcl
report_figures final.$mode
