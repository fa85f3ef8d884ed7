# Slice partition limits
kind = "block"
kit = "asap7"
cells = 52000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "M6"

[power]
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeram7_64x256 = 2.5
macro_mw.fakeram_256x64 = 1.8

[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.0333]

[[timing.clock]]
name = ["clk_core"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# Outline from 53% utilization, fixed at RTL freeze (199.69 x 216.00 um)
[[goal]]
figure = "die_area_um2"
max = 43140
