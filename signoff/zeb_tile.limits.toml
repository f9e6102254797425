# Zeballos-CGRA tile: limits from the block implementation specification
kind = "block"
kit = "asap7"

# twice the specification's estimate of 36,000 cells per tile
cells = 72000

# 3% per rail, shared out: 1.0% in the tile, 2.0% at the top
[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# compute clock, 1.41 GHz at SS
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.709
uncertainty_ns = [0.008, 0.021]

# scan shift at 100 MHz
[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.021]

# outline at 68% utilization, from the routed cell area at RTL freeze (9,685 um2)
[[goal]]
figure = "die_area_um2"
max = 14560
