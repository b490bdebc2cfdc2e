# ============================================================================
# bdp_tile.toml : sign-off configuration of the tile
# ============================================================================

include = "signoff/bdp_tile.limits.toml"
design  = "designs/bdp_tile.json"

[files]
synth = "build/bdp_tile/synth.v"
def   = "build/bdp_tile/final.def"
gds   = "build/bdp_tile/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/bdp_tile_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/bdp_tile_shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# Every tile path is registered at both ends, and the top's side takes
# 60% of the period
[[timing.port]]
name       = "*"
input_pct  = [0, 60]
output_pct = [0, 60]
driver     = "BUFx2_ASAP7_75t_R"
load_ff    = 10

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# The tile holds no SRAM, but the top's bench that tests it does
[[macro]]
name  = "fakeram_256x128"
model = ["tests/models/fakeram_256x128.sv"]

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

# The tile has no reset synchronizer to bypass, so test_mode has no load
# inside it. The port stays so that every tile and the top share one test
# interface.
[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "the tile holds no reset synchronizer for test_mode to bypass"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and chained by location after placement"
