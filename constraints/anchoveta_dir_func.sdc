# Cluster top, functional mode

# clk_core
create_clock -name clk_core -period 1111 [get_ports clk_core]
set_clock_uncertainty -setup 33.3 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# clk_mem
create_clock -name clk_mem -period 1250 [get_ports clk_mem]
set_clock_uncertainty -setup 37.5 [get_clocks clk_mem]
set_clock_uncertainty -hold 8 [get_clocks clk_mem]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Scan held off
# The tester keeps scan_en low in functional operation.
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Core links
source /opt/signoff/sdc.tcl
set core_side [at_mean_arrival clk_core]
set core_inputs [get_ports -filter "direction == input" {core0_* core1_*}]
set core_outputs [get_ports -filter "direction == output" {core0_* core1_*}]
set_input_delay {*}$core_side -max 445 $core_inputs
set_input_delay {*}$core_side -min 0 $core_inputs
set_output_delay {*}$core_side -max 445 $core_outputs
set_output_delay {*}$core_side -min 0 $core_outputs

# Memory link
set memory_side [at_mean_arrival clk_mem]
set memory_inputs [get_ports -filter "direction == input" mem_*]
set memory_outputs [get_ports -filter "direction == output" mem_*]
set_input_delay {*}$memory_side -max 560 $memory_inputs
set_input_delay {*}$memory_side -min 0 $memory_inputs
set_output_delay {*}$memory_side -max 560 $memory_outputs
set_output_delay {*}$memory_side -min 0 $memory_outputs

# Scan ports, chains 0 to 18 on clk_core and chain 19 on clk_mem
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 19} {incr chain} {
    lappend core_scan_in [get_ports "scan_in\[$chain\]"]
    lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_side -max 3000 $core_scan_in
set_input_delay {*}$core_side -min 0 $core_scan_in
set_output_delay {*}$core_side -max 3000 $core_scan_out
set_output_delay {*}$core_side -min 0 $core_scan_out
set_input_delay {*}$memory_side -max 3000 [get_ports {scan_in[19]}]
set_input_delay {*}$memory_side -min 0 [get_ports {scan_in[19]}]
set_output_delay {*}$memory_side -max 3000 [get_ports {scan_out[19]}]
set_output_delay {*}$memory_side -min 0 [get_ports {scan_out[19]}]

# The scan ports carry data only while scan_en is high, at the tester's shift
# period of 10 ns, and the chains through the east slices cross 800 um of the
# top. Their paths get nine cycles of their clock, as in shift.
set_multicycle_path -setup 9 -from [get_ports {scan_in[*]}]
set_multicycle_path -hold 8 -from [get_ports {scan_in[*]}]
set_multicycle_path -setup 9 -to [get_ports {scan_out[*]}]
set_multicycle_path -hold 8 -to [get_ports {scan_out[*]}]

# Resets
# Both resets are asserted asynchronously and released through synchronizers
# in their own domains, so their ports get a bound of one clk_core period and
# no hold check.
set_max_delay -ignore_clock_latency -from [get_ports {rst_core_n rst_mem_n}] 1111
set_false_path -hold -from [get_ports {rst_core_n rst_mem_n}]

# Clock crossings
# clk_core and clk_mem meet only in the memory bridge's FIFOs (Gray pointers
# through two-stage synchronizers) and its reset handshake. Each crossing is
# bounded by the shorter period, so that the bits of a pointer arrive within
# one cycle of each other, and has no hold check.
set_max_delay -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_mem] 1111
set_max_delay -ignore_clock_latency -from [get_clocks clk_mem] -to [get_clocks clk_core] 1111
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_mem]
set_false_path -hold -from [get_clocks clk_mem] -to [get_clocks clk_core]
