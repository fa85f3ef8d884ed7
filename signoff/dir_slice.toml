# Directory slice partition
include = "signoff/dir_slice.limits.toml"
design = "designs/dir_slice.json"

[files]
synth = "build/dir_slice/synth.v"
def = "build/dir_slice/final.def"
gds = "build/dir_slice/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dir_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dir_slice_shift.sdc"]

# Port budgets, derived from the top's in the specification
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.667]
output_ns = [0.0, 0.667]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Macros with the project's plain-write models
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location in the layout flow"

# Activity for power from the sustained workload's measured window
[power]
workload = "test=workload"
from_ns = "workload_window_start_ns"
to_ns = "workload_window_end_ns"

# Crossings
[[crossing]]
scheme = "static"
from = ["slice_id"]
reason = "slice_id is tied to a constant at the top and never changes"
