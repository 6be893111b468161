# Chitral-PTW top level
include = ["signoff/chitral_ptw.limits.toml", "signoff/chitral_ptw.bumps.toml"]
design = "designs/chitral_ptw.json"

# The routing rules check took over 30 minutes a tile while the slice's abstract carried a million
# obstruction shapes; with one rectangle a layer it takes about 5 minutes. The whole-die DRC deck takes
# about 20, so the time-outs are doubled to leave room for it.
patience = 2

# The slice's views; an early run may point this at other ones with -D slice_views=FOLDER
[vars]
slice_views = "build/ptw_slice/views"

[files]
synth = "build/chitral_ptw/synth/chitral_ptw.v"
def = "build/chitral_ptw/final/chitral_ptw.def"
gds = "build/chitral_ptw/final/chitral_ptw.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/chitral_ptw.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/chitral_ptw.sdc"]

# Shift mode keeps the functional port budgets
[[timing.port]]
name = ["rp*"]
modes = ["shift"]
input_ns = [0.0, 0.410]
output_ns = [0.0, 0.410]

[[timing.port]]
name = ["axi_*"]
modes = ["shift"]
input_ns = [0.0, 0.455]
output_ns = [0.0, 0.455]

[[timing.port]]
name = ["reg_req", "reg_write", "reg_addr*", "reg_wdata*", "reg_ack", "reg_rdata*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Scan chains, 30% of their clock's period at each end in shift mode; in functional mode nothing
# samples them and 10% keeps them bounded
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0.0, 10.0]
output_pct = [0.0, 10.0]

# Drivers and loads of every port
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# SRAMs of the kit, inside the slices
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

# Slice partition, placed six times
[[macro]]
name = "ptw_slice"
lef = "$slice_views/ptw_slice.lef"
gds = "build/ptw_slice/final/ptw_slice.gds"
lib = { slow = "$slice_views/ptw_slice_slow.lib", typical = "$slice_views/ptw_slice_typical.lib", fast = "$slice_views/ptw_slice_fast.lib" }

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by placement, so the RTL has the scan ports only"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous core reset, taken into a two-flop synchronizer in the clk domain"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
modes = ["func"]
reason = "asynchronous register reset, taken into a two-flop synchronizer in the reg_clk domain"

# Command handshake between the register block and the core
[[crossing]]
scheme = "synchroniser"
from = ["u_register_bridge.request"]
reason = "command request level, held high until the acknowledge comes back"

[[crossing]]
scheme = "synchroniser"
from = ["u_register_bridge.core_busy", "u_register_bridge.core_ack", "u_register_bridge.running", "u_config.busy", "u_config.applied", "u_invalidate_broadcast.busy"]
reason = "core busy, acknowledge, reset and status levels, read as STATUS and by the command handshake"

[[crossing]]
scheme = "qualified"
from = ["u_register_bridge.hold_code", "u_register_bridge.hold_data"]
reason = "command code and data held still in reg_clk registers while the request level crosses, loaded by the core only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_register_bridge.counter_result"]
reason = "counter value held in clk registers from before the acknowledge rises until the next command, loaded by the register block on the synchronized acknowledge"

# Constant outputs
[[allow]]
what = "constant_output"
names = ["axi_arlen", "axi_arsize", "axi_arburst"]
reason = "every read is one beat of 32 bytes in an INCR burst"

[[allow]]
what = "constant_output"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]", "axi_araddr[4]"]
reason = "table reads are aligned to the 32-byte entry"

# Power
[power]
workload = "+test=workload +seed=1"
from_ns = "load_start_ns"
to_ns = "load_end_ns"

# Bump feed points, written by scripts/bumps.py from the top's grid; the copy built with the layout must equal it
[[rebuilt]]
built = "build/chitral_ptw/final/bumps.toml"
committed = "signoff/chitral_ptw.bumps.toml"

