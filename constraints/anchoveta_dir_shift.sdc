# Cluster top, scan shift

# clk_core at the shift rate
create_clock -name clk_core -period 10000 [get_ports clk_core]
set_clock_uncertainty -setup 300 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# clk_mem at the shift rate
create_clock -name clk_mem -period 10000 [get_ports clk_mem]
set_clock_uncertainty -setup 300 [get_clocks clk_mem]
set_clock_uncertainty -hold 8 [get_clocks clk_mem]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Shift held on
# Shift holds scan_en high and both resets inactive.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports rst_core_n]
set_case_analysis 1 [get_ports rst_mem_n]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Tester budgets on clk_core
source /opt/signoff/sdc.tcl
set core_side [at_mean_arrival clk_core]
set core_inputs [get_ports -filter "direction == input" {core0_* core1_* rst_core_n scan_en}]
set core_outputs [get_ports -filter "direction == output" {core0_* core1_*}]
for {set chain 0} {$chain < 19} {incr chain} {
    lappend core_inputs [get_ports "scan_in\[$chain\]"]
    lappend core_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_side -max 3000 $core_inputs
set_input_delay {*}$core_side -min 0 $core_inputs
set_output_delay {*}$core_side -max 3000 $core_outputs
set_output_delay {*}$core_side -min 0 $core_outputs

# Tester budgets on clk_mem
set memory_side [at_mean_arrival clk_mem]
set memory_inputs [get_ports -filter "direction == input" {mem_* rst_mem_n scan_in[19]}]
set memory_outputs [get_ports -filter "direction == output" {mem_* scan_out[19]}]
set_input_delay {*}$memory_side -max 3000 $memory_inputs
set_input_delay {*}$memory_side -min 0 $memory_inputs
set_output_delay {*}$memory_side -max 3000 $memory_outputs
set_output_delay {*}$memory_side -min 0 $memory_outputs

# Clock crossings
# The two clocks stay asynchronous in shift. Each crossing is bounded by the
# functional clk_core period, as in func, and has no hold check.
set_max_delay -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_mem] 1111
set_max_delay -ignore_clock_latency -from [get_clocks clk_mem] -to [get_clocks clk_core] 1111
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_mem]
set_false_path -hold -from [get_clocks clk_mem] -to [get_clocks clk_core]
