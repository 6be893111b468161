# Chitral-PTW top level: spine logic and six slice partitions
kind = "block"
kit = "asap7"

# Ceiling at twice the planned 25,000 cells of the top's own logic
cells = 50000

# Share of the 3% static drop at 1.25 times full load, from the bumps to the slice pins
[limits]
ir_drop_pct = 1.8

# Top signals on M1 to M7, M8 and M9 for power only
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Core clock
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]

# Register port clock, asynchronous to the core clock
[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.027]

# Scan shift
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "reg_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# Root-port links
[[timing.port]]
name = ["rp*"]
modes = ["func"]
input_ns = [0.0, 0.410]
output_ns = [0.0, 0.410]

# AXI4 read master, whose fabric is across the die
[[timing.port]]
name = ["axi_*"]
modes = ["func"]
input_ns = [0.0, 0.455]
output_ns = [0.0, 0.455]

# Register port
[[timing.port]]
name = ["reg_req", "reg_write", "reg_addr*", "reg_wdata*", "reg_ack", "reg_rdata*"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# One lookup per cycle for each slice, over a window of hits
[[goal]]
figure = "bench_hit_lookups_per_kcycle"
min = 1000

# Hit completion at most 8 cycles after the request handshake
[[goal]]
figure = "bench_hit_latency_max_cycles"
max = 8

# Next chain read at most 7 cycles after the previous entry arrives
[[goal]]
figure = "bench_chain_read_gap_max_cycles"
max = 7

# Outline at RTL freeze: six slices of at most 22,000 um2 (63% standard-cell utilization),
# in two rows of three with channels of at most 12 um, beside the 43.2 um spine
[[goal]]
figure = "die_area_um2"
max = 162500
