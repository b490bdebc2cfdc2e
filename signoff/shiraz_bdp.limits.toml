# Shiraz-BDP top level: limits from the specification

kind = "block"
kit  = "asap7"

# planned size of the top's own logic, tiles excluded: twice the estimate of 25,000
cells = 50000

[limits]
# 3% static drop shared as 2.0% at the top and 1.0% inside the tile
ir_drop_pct = 2.0

[routing]
top_layer        = "M7"
top_supply_layer = "M7"

[power]
# each SRAM is taken as 2 mW on top of its own Liberty power
macro_mw.fakeram_256x128 = 2.0

# clocks
[[timing.clock]]
name           = "core_clk"
modes          = ["func"]
period_ns      = 0.740
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name           = "cfg_clk"
modes          = ["func"]
period_ns      = 4.0
uncertainty_ns = [0.008, 0.100]

[[timing.clock]]
name           = "core_clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name           = "cfg_clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.100]

# channel input, estimator adjacent
[[timing.port]]
name      = "s_axis_chan_*"
modes     = ["func"]
input_ns  = [0.0, 0.300]
output_ns = [0.0, 0.300]

# weight output, weight store across the die
[[timing.port]]
name      = "m_axis_wgt_*"
modes     = ["func"]
input_ns  = [0.0, 0.370]
output_ns = [0.0, 0.370]

# register port on cfg_clk
[[timing.port]]
name      = "csr_*"
modes     = ["func"]
input_ns  = [0.0, 1.8]
output_ns = [0.0, 1.8]

# test ports in functional mode, and every port during scan shift
[[timing.port]]
name       = ["scan_*", "test_mode"]
modes      = ["func"]
input_pct  = [0, 30]
output_pct = [0, 30]

[[timing.port]]
name       = "*"
modes      = ["shift"]
input_pct  = [0, 30]
output_pct = [0, 30]

# drivers and loads, clocks included
[[timing.port]]
name    = "*"
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[goal]]
figure = "bench_max_job_cycles"
max    = 6000

# outline fixed at RTL freeze: 651.02 x 409.59 um, two rows of four tiles
# around the SRAM spine with channels under 10 um
[[goal]]
figure = "die_area_um2"
max    = 266660
