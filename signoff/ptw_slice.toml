# Chitral-PTW slice partition
include = ["signoff/ptw_slice.limits.toml"]
design = "designs/ptw_slice.json"

[files]
synth = "build/ptw_slice/synth/ptw_slice.v"
def = "build/ptw_slice/final/ptw_slice.def"
gds = "build/ptw_slice/final/ptw_slice.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/ptw_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ptw_slice.sdc"]

# Port budgets at the slice pins, from the top's budgets less the top-level wiring
[[timing.port]]
name = ["rp_req_valid", "rp_req_domain*", "rp_req_page*", "rp_req_tag*", "rp_req_perm*"]
input_ns = [0.0, 0.580]

[[timing.port]]
name = ["rp_req_ready", "rp_cpl_*"]
output_ns = [0.0, 0.650]

# The spine's arbiter gives ready late, so it only drives load enables in the slice; inputs from the
# spine's registers change no sooner than 15 ps after the mean (measured at the top: 25 to 44 ps at FF)
[[timing.port]]
name = ["rd_req_cont_ready", "rd_req_first_ready"]
input_ns = [0.015, 0.600]

[[timing.port]]
name = ["rd_req_cont_valid", "rd_req_cont_addr*", "rd_req_cont_walker*", "rd_req_first_valid", "rd_req_first_addr*", "rd_req_first_walker*"]
output_ns = [0.0, 0.450]

# Registered signals from and to the spine
[[timing.port]]
name = ["rst_n", "rd_ret_*", "inv_req", "inv_kind*", "inv_domain*", "inv_page*", "cfg_table_base*", "cfg_bucket_bits*", "cfg_chain_limit*", "cfg_hold"]
input_ns = [0.015, 0.300]

[[timing.port]]
name = ["inv_done", "cfg_idle", "event_*"]
output_ns = [0.0, 0.300]

# Scan chains, 30% of the period at each end
[[timing.port]]
name = ["scan_in*", "scan_out*"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

# Drivers and loads of every port
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# SRAMs of the kit
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by placement, so the RTL has the scan ports only"

[[allow]]
what = "unread_input"
names = [
    "rd_ret_data[4]", "rd_ret_data[116]", "rd_ret_data[117]", "rd_ret_data[118]", "rd_ret_data[119]", "rd_ret_data[120]", "rd_ret_data[121]", "rd_ret_data[122]",
    "rd_ret_data[123]", "rd_ret_data[124]", "rd_ret_data[125]", "rd_ret_data[126]", "rd_ret_data[127]", "rd_ret_data[180]", "rd_ret_data[181]", "rd_ret_data[182]",
    "rd_ret_data[183]", "rd_ret_data[184]", "rd_ret_data[185]", "rd_ret_data[186]", "rd_ret_data[187]", "rd_ret_data[188]", "rd_ret_data[189]", "rd_ret_data[190]",
    "rd_ret_data[191]", "rd_ret_data[192]", "rd_ret_data[193]", "rd_ret_data[194]", "rd_ret_data[195]", "rd_ret_data[196]", "rd_ret_data[244]", "rd_ret_data[245]",
    "rd_ret_data[246]", "rd_ret_data[247]", "rd_ret_data[248]", "rd_ret_data[249]", "rd_ret_data[250]", "rd_ret_data[251]", "rd_ret_data[252]", "rd_ret_data[253]",
    "rd_ret_data[254]", "rd_ret_data[255]",
]
reason = "reserved bits of the table entry and of the bucket head, and the low bits of the next entry's address, which the table format ignores"

# Power
[power]
workload = "+test=workload +seed=1"
from_ns = "load_start_ns"
to_ns = "load_end_ns"

# Committed abstract of the slice, written by make views-commit; it must equal the views built from the final layout
[[rebuilt]]
built = "build/ptw_slice/views/ptw_slice.lef"
committed = "views/ptw_slice/ptw_slice.lef"

[[rebuilt]]
built = "build/ptw_slice/views/ptw_slice_*.lib"
committed = "views/ptw_slice/ptw_slice_*.lib"
