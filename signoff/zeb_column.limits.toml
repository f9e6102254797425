# Zeballos-CGRA column top level: limits from the block implementation specification
kind = "block"
kit = "asap7"

# twice the specification's estimate of 30,000 top-level cells
cells = 60000

# 3% per rail, shared out: 2.0% at the top, 1.0% in the tile
[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# SRAM power, an estimate in the specification
[power]
macro_mw.fakeram_256x128 = 2.5

# compute clock, 1.41 GHz at SS
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.709
uncertainty_ns = [0.008, 0.021]

# fabric clock, 1.0 GHz, asynchronous to clk_core
[[timing.clock]]
name = "clk_fabric"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

# scan shift at 100 MHz
[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = "clk_fabric"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# fill stream, 380 ps outside the block
[[timing.port]]
name = "fill_*"
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

# result stream, 380 ps outside the block
[[timing.port]]
name = "result_*"
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

# sustained workload against the intersection bound (a+b)/W
[[goal]]
figure = "bench_bound_pct"
max = 100.0

# outline at 62% utilization with the 30 x 40 um keep-out left out, from the
# placed area at RTL freeze (column cells 10,577, SRAMs 22,472, tiles 115,331 um2)
[[goal]]
figure = "die_area_um2"
max = 245700
