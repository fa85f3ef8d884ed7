# Cluster top limits, floorplan revision by ECO
kind = "block"
kit = "asap7"
cells = 30000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "M7"

# Clocks by mode
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.0333]

[[timing.clock]]
name = ["clk_mem"]
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.0375]

[[timing.clock]]
name = ["clk_core", "clk_mem"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# Core-side links after the floorplan revision, which lengthens the mesh links
[[timing.port]]
name = ["core0_*", "core1_*"]
modes = ["func"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]

# Memory link on clk_mem, fabric across the die
[[timing.port]]
name = ["mem_*"]
modes = ["func"]
input_ns = [0.0, 0.560]
output_ns = [0.0, 0.560]

# Tester budget in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# Drivers and loads at every port
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Hit latency without contention, in clk_core cycles
[[goal]]
figure = "bench_max_hit_latency_cycles"
max = 9

# Hit data per link per cycle in the sustained workload
[[goal]]
figure = "bench_hit_beats_per_link_cycle"
min = 1.0

# Outline from the partitions at 53% utilization, fixed at RTL freeze (909.09 x 574.56 um)
[[goal]]
figure = "die_area_um2"
max = 522330

# The top's own cells after the spine repeaters are recovered (1.0: 67,697 placed cells, 10,345 um2)
[[goal]]
figure = "placed_cells"
max = 56000

[[goal]]
figure = "cell_area_um2"
max = 9600
