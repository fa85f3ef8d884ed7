# Directory slice, functional mode

# clk_core
create_clock -name clk_core -period 1111 [get_ports clk_core]
set_clock_uncertainty -setup 33.3 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only, so their delays take twice the derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# Scan held off
# The tester keeps scan_en low in functional operation.
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets
# Every input is launched by a top register (dispatch, acknowledge and
# memory-response registers on the spine), and every output is captured by top
# merge logic and its port register. The top keeps 667 ps (60% of the period)
# of each port path: about 60 ps of clock-to-output or setup, up to 500 um of
# buffered wire at some 60 ps per 100 um, and the merge. The slice keeps the
# other 444 ps for its port buffer and the register next to the pin. The scan
# ports, idle in functional operation, take the same budget.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]
set from_top [get_ports -filter "direction == input" {rst_core_n slice_id* req* ack* mrsp_* *_credit walk_* scan_in*}]
set to_top [get_ports -filter "direction == output" {ready req* rsp_* inv_* mreq_* walk_done scan_out*}]
set_input_delay {*}$outside -max 667 $from_top
set_input_delay {*}$outside -min 0 $from_top
set_output_delay {*}$outside -max 667 $to_top
set_output_delay {*}$outside -min 0 $to_top

# Slice number
# slice_id is tied at the top and never changes, so paths from it are not timed.
set_false_path -from [get_ports slice_id*]
