# Cluster top with eight slice partitions
include = ["signoff/anchoveta_dir.limits.toml", "signoff/anchoveta_dir.bumps.toml"]
design = "design.json"
patience = 4

# Slice timing views: the routed ones by default, the placed ones for early runs
[vars]
slice_views = "dir_slice"

[files]
synth = "build/anchoveta_dir/synth.v"
def = "build/anchoveta_dir/final.def"
gds = "build/anchoveta_dir/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/anchoveta_dir_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/anchoveta_dir_shift.sdc"]

# Scan ports in functional operation, where scan_en is held low
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# Unread inputs
[[allow]]
what = "unread_input"
names = ["core0_req_addr[0]", "core0_req_addr[1]", "core0_req_addr[2]", "core0_req_addr[3]", "core0_req_addr[4]", "core0_req_addr[5]", "core1_req_addr[0]", "core1_req_addr[1]", "core1_req_addr[2]", "core1_req_addr[3]", "core1_req_addr[4]", "core1_req_addr[5]"]
reason = "requests name whole 64-byte lines, so the byte offset in address bits 5:0 is ignored, as the port contract states"

# Slice partition, hardened
[[macro]]
name = "dir_slice"
lef = "build/dir_slice/dir_slice.lef"
gds = "build/dir_slice/final.gds"
lib = { slow = "build/dir_slice/${slice_views}_slow.lib", typical = "build/dir_slice/${slice_views}_typical.lib", fast = "build/dir_slice/${slice_views}_fast.lib" }

# Macros inside the slices, with the project's plain-write models
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# Clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_mem_n"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through a synchronizer in its own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_memory_bridge.u_port.draining", "u_memory_bridge.u_request_fifo.read_gray", "u_memory_bridge.u_request_fifo.write_gray", "u_memory_bridge.u_response_fifo.read_gray", "u_memory_bridge.u_response_fifo.write_gray"]
reason = "Gray-coded pointers of the memory bridge's FIFOs and its drain flag, each bit into a two-stage synchronizer of the other clock"

[[crossing]]
scheme = "reset"
from = ["u_reset.u_core_reset.q"]
reason = "the synchronized core-domain reset clears the memory side's core-running synchronizer asynchronously and is released through it"

[[crossing]]
scheme = "qualified"
from = ["u_memory_bridge.u_request_fifo.g_entry[*].entry_data", "u_memory_bridge.u_response_fifo.g_entry[*].entry_data"]
reason = "FIFO words, read only from entries that the synchronized write pointer shows written, and written only to entries that the synchronized read pointer shows free"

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

# Mutants
[[mutants.keep]]
module = "clock_gate"
reason = "the wrapper only instantiates the kit's clock-gate cell, whose latch and gate are not the project's logic"
