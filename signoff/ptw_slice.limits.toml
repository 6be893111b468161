# Chitral-PTW slice partition, placed six times at the top
kind = "block"
kit = "asap7"

# Ceiling at twice the planned 50,000 cells
cells = 100000

# Share of the 3% static drop at 1.25 times full load, taken inside the slice
[limits]
ir_drop_pct = 0.6

# Slice signals on M1 to M6
[routing]
top_layer = "M6"
top_supply_layer = "M6"

# SRAM power when active; added to each instance on top of its Liberty energy
[power]
macro_mw.fakeram_256x128 = 5.0
macro_mw.fakeram7_128x64 = 2.0

# Core clock
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]

# Scan shift
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# Outline at RTL freeze: 63% standard-cell utilization of the core less macros
[[goal]]
figure = "die_area_um2"
max = 22000
