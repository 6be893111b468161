# Chitral-PTW top level
include = "signoff/chitral_ptw.limits.toml"
design = "designs/chitral_ptw.json"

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

# Scan chains, 30% of their clock's period at each end
[[timing.port]]
name = ["scan_in*", "scan_out*"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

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

# Bumps stand on a 50 um array centred on the die, VDD and VSS in alternate places. Each one feeds the M9 straps
# of its net under its 16 um pad, at three points along each strap.
sources.VDD = [
    ["M9", 5.000, 11.720], ["M9", 5.000, 17.720], ["M9", 5.000, 23.720],
    ["M9", 105.000, 11.720], ["M9", 105.000, 17.720], ["M9", 105.000, 23.720],
    ["M9", 205.000, 11.720], ["M9", 205.000, 17.720], ["M9", 205.000, 23.720],
    ["M9", 305.000, 11.720], ["M9", 305.000, 17.720], ["M9", 305.000, 23.720],
    ["M9", 405.000, 11.720], ["M9", 405.000, 17.720], ["M9", 405.000, 23.720],
    ["M9", 505.000, 11.720], ["M9", 505.000, 17.720], ["M9", 505.000, 23.720],
    ["M9", 55.000, 61.720], ["M9", 55.000, 67.720], ["M9", 55.000, 73.720],
    ["M9", 155.000, 61.720], ["M9", 155.000, 67.720], ["M9", 155.000, 73.720],
    ["M9", 255.000, 61.720], ["M9", 255.000, 67.720], ["M9", 255.000, 73.720],
    ["M9", 355.000, 61.720], ["M9", 355.000, 67.720], ["M9", 355.000, 73.720],
    ["M9", 455.000, 61.720], ["M9", 455.000, 67.720], ["M9", 455.000, 73.720],
    ["M9", 5.000, 111.720], ["M9", 5.000, 117.720], ["M9", 5.000, 123.720],
    ["M9", 105.000, 111.720], ["M9", 105.000, 117.720], ["M9", 105.000, 123.720],
    ["M9", 205.000, 111.720], ["M9", 205.000, 117.720], ["M9", 205.000, 123.720],
    ["M9", 305.000, 111.720], ["M9", 305.000, 117.720], ["M9", 305.000, 123.720],
    ["M9", 405.000, 111.720], ["M9", 405.000, 117.720], ["M9", 405.000, 123.720],
    ["M9", 505.000, 111.720], ["M9", 505.000, 117.720], ["M9", 505.000, 123.720],
    ["M9", 55.000, 161.720], ["M9", 55.000, 167.720], ["M9", 55.000, 173.720],
    ["M9", 155.000, 161.720], ["M9", 155.000, 167.720], ["M9", 155.000, 173.720],
    ["M9", 255.000, 161.720], ["M9", 255.000, 167.720], ["M9", 255.000, 173.720],
    ["M9", 355.000, 161.720], ["M9", 355.000, 167.720], ["M9", 355.000, 173.720],
    ["M9", 455.000, 161.720], ["M9", 455.000, 167.720], ["M9", 455.000, 173.720],
    ["M9", 5.000, 211.720], ["M9", 5.000, 217.720], ["M9", 5.000, 223.720],
    ["M9", 105.000, 211.720], ["M9", 105.000, 217.720], ["M9", 105.000, 223.720],
    ["M9", 205.000, 211.720], ["M9", 205.000, 217.720], ["M9", 205.000, 223.720],
    ["M9", 305.000, 211.720], ["M9", 305.000, 217.720], ["M9", 305.000, 223.720],
    ["M9", 405.000, 211.720], ["M9", 405.000, 217.720], ["M9", 405.000, 223.720],
    ["M9", 505.000, 211.720], ["M9", 505.000, 217.720], ["M9", 505.000, 223.720],
]
sources.VSS = [
    ["M9", 53.000, 11.720], ["M9", 53.000, 17.720], ["M9", 53.000, 23.720], ["M9", 65.500, 11.720], ["M9", 65.500, 17.720], ["M9", 65.500, 23.720],
    ["M9", 153.000, 11.720], ["M9", 153.000, 17.720], ["M9", 153.000, 23.720], ["M9", 165.500, 11.720], ["M9", 165.500, 17.720], ["M9", 165.500, 23.720],
    ["M9", 253.000, 11.720], ["M9", 253.000, 17.720], ["M9", 253.000, 23.720], ["M9", 265.500, 11.720], ["M9", 265.500, 17.720], ["M9", 265.500, 23.720],
    ["M9", 353.000, 11.720], ["M9", 353.000, 17.720], ["M9", 353.000, 23.720], ["M9", 365.500, 11.720], ["M9", 365.500, 17.720], ["M9", 365.500, 23.720],
    ["M9", 453.000, 11.720], ["M9", 453.000, 17.720], ["M9", 453.000, 23.720], ["M9", 465.500, 11.720], ["M9", 465.500, 17.720], ["M9", 465.500, 23.720],
    ["M9", 3.000, 61.720], ["M9", 3.000, 67.720], ["M9", 3.000, 73.720], ["M9", 15.500, 61.720], ["M9", 15.500, 67.720], ["M9", 15.500, 73.720],
    ["M9", 103.000, 61.720], ["M9", 103.000, 67.720], ["M9", 103.000, 73.720], ["M9", 115.500, 61.720], ["M9", 115.500, 67.720], ["M9", 115.500, 73.720],
    ["M9", 203.000, 61.720], ["M9", 203.000, 67.720], ["M9", 203.000, 73.720], ["M9", 215.500, 61.720], ["M9", 215.500, 67.720], ["M9", 215.500, 73.720],
    ["M9", 303.000, 61.720], ["M9", 303.000, 67.720], ["M9", 303.000, 73.720], ["M9", 315.500, 61.720], ["M9", 315.500, 67.720], ["M9", 315.500, 73.720],
    ["M9", 403.000, 61.720], ["M9", 403.000, 67.720], ["M9", 403.000, 73.720], ["M9", 415.500, 61.720], ["M9", 415.500, 67.720], ["M9", 415.500, 73.720],
    ["M9", 503.000, 61.720], ["M9", 503.000, 67.720], ["M9", 503.000, 73.720], ["M9", 515.500, 61.720], ["M9", 515.500, 67.720], ["M9", 515.500, 73.720],
    ["M9", 53.000, 111.720], ["M9", 53.000, 117.720], ["M9", 53.000, 123.720], ["M9", 65.500, 111.720], ["M9", 65.500, 117.720], ["M9", 65.500, 123.720],
    ["M9", 153.000, 111.720], ["M9", 153.000, 117.720], ["M9", 153.000, 123.720], ["M9", 165.500, 111.720], ["M9", 165.500, 117.720], ["M9", 165.500, 123.720],
    ["M9", 253.000, 111.720], ["M9", 253.000, 117.720], ["M9", 253.000, 123.720], ["M9", 265.500, 111.720], ["M9", 265.500, 117.720], ["M9", 265.500, 123.720],
    ["M9", 353.000, 111.720], ["M9", 353.000, 117.720], ["M9", 353.000, 123.720], ["M9", 365.500, 111.720], ["M9", 365.500, 117.720], ["M9", 365.500, 123.720],
    ["M9", 453.000, 111.720], ["M9", 453.000, 117.720], ["M9", 453.000, 123.720], ["M9", 465.500, 111.720], ["M9", 465.500, 117.720], ["M9", 465.500, 123.720],
    ["M9", 3.000, 161.720], ["M9", 3.000, 167.720], ["M9", 3.000, 173.720], ["M9", 15.500, 161.720], ["M9", 15.500, 167.720], ["M9", 15.500, 173.720],
    ["M9", 103.000, 161.720], ["M9", 103.000, 167.720], ["M9", 103.000, 173.720], ["M9", 115.500, 161.720], ["M9", 115.500, 167.720], ["M9", 115.500, 173.720],
    ["M9", 203.000, 161.720], ["M9", 203.000, 167.720], ["M9", 203.000, 173.720], ["M9", 215.500, 161.720], ["M9", 215.500, 167.720], ["M9", 215.500, 173.720],
    ["M9", 303.000, 161.720], ["M9", 303.000, 167.720], ["M9", 303.000, 173.720], ["M9", 315.500, 161.720], ["M9", 315.500, 167.720], ["M9", 315.500, 173.720],
    ["M9", 403.000, 161.720], ["M9", 403.000, 167.720], ["M9", 403.000, 173.720], ["M9", 415.500, 161.720], ["M9", 415.500, 167.720], ["M9", 415.500, 173.720],
    ["M9", 503.000, 161.720], ["M9", 503.000, 167.720], ["M9", 503.000, 173.720], ["M9", 515.500, 161.720], ["M9", 515.500, 167.720], ["M9", 515.500, 173.720],
    ["M9", 53.000, 211.720], ["M9", 53.000, 217.720], ["M9", 53.000, 223.720], ["M9", 65.500, 211.720], ["M9", 65.500, 217.720], ["M9", 65.500, 223.720],
    ["M9", 153.000, 211.720], ["M9", 153.000, 217.720], ["M9", 153.000, 223.720], ["M9", 165.500, 211.720], ["M9", 165.500, 217.720], ["M9", 165.500, 223.720],
    ["M9", 253.000, 211.720], ["M9", 253.000, 217.720], ["M9", 253.000, 223.720], ["M9", 265.500, 211.720], ["M9", 265.500, 217.720], ["M9", 265.500, 223.720],
    ["M9", 353.000, 211.720], ["M9", 353.000, 217.720], ["M9", 353.000, 223.720], ["M9", 365.500, 211.720], ["M9", 365.500, 217.720], ["M9", 365.500, 223.720],
    ["M9", 453.000, 211.720], ["M9", 453.000, 217.720], ["M9", 453.000, 223.720], ["M9", 465.500, 211.720], ["M9", 465.500, 217.720], ["M9", 465.500, 223.720],
]
