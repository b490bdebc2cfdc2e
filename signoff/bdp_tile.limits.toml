# Shiraz-BDP tile: limits from the specification

kind = "block"
kit  = "asap7"

# planned size of one tile: twice the estimate of 40,000
cells = 80000

[limits]
# 3% static drop shared as 2.0% at the top and 1.0% inside the tile
ir_drop_pct = 1.0

[routing]
top_layer        = "M6"
top_supply_layer = "M6"

# clocks
[[timing.clock]]
name           = "core_clk"
modes          = ["func"]
period_ns      = 0.740
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name           = "core_clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.025]

# outline fixed at RTL freeze: 155.52 x 104.22 um, the tile's cells at 66%
# starting utilization on the core
[[goal]]
figure = "die_area_um2"
max    = 16210
