# ============================================================================
# shiraz_bdp.toml : sign-off configuration of the top level
# ============================================================================

include = ["signoff/shiraz_bdp.limits.toml", "signoff/shiraz_bdp.sources.toml"]
design  = "design.json"

[files]
synth = "build/shiraz_bdp/synth.v"
def   = "build/shiraz_bdp/final.def"
gds   = "build/shiraz_bdp/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/shiraz_bdp_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shiraz_bdp_shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["tests/models/fakeram_256x128.sv"]

[[macro]]
name = "bdp_tile"
lef  = "build/bdp_tile/views/bdp_tile.lef"
gds  = "build/bdp_tile/final.gds"
lib  = { slow = "build/bdp_tile/views/bdp_tile_SS.lib", typical = "build/bdp_tile/views/bdp_tile_TT.lib", fast = "build/bdp_tile/views/bdp_tile_FF.lib" }

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

# Test mode bypasses the synchronizers, so this entry holds in func only
[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "cfg_rst_n"]
modes  = ["func"]
reason = "both resets are asserted asynchronously and released through a reset synchronizer in their own domain"

[[crossing]]
scheme = "synchroniser"
from   = ["u_csr_port.req_level", "u_csr_port.ack_level"]
reason = "request and acknowledge of the register handshake cross as levels into two-flop synchronizers"

[[crossing]]
scheme = "qualified"
from   = ["u_csr_port.hold_we", "u_csr_port.hold_addr", "u_csr_port.hold_wdata", "u_csr_port.read_hold"]
reason = "held request fields and read data are taken only once the synchronized level shows them stable"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

# Registers are 32-bit words at byte addresses that are multiples of 4,
# and no writable register holds more than 16 bits (Shiraz-BDP interface,
# section 4).
[[allow]]
what   = "unread_input"
names  = ["csr_addr[0]", "csr_addr[1]", "csr_wdata[16]", "csr_wdata[17]", "csr_wdata[18]",
          "csr_wdata[19]", "csr_wdata[20]", "csr_wdata[21]", "csr_wdata[22]", "csr_wdata[23]",
          "csr_wdata[24]", "csr_wdata[25]", "csr_wdata[26]", "csr_wdata[27]", "csr_wdata[28]",
          "csr_wdata[29]", "csr_wdata[30]", "csr_wdata[31]"]
reason = "the low two address bits are ignored and no writable register is wider than 16 bits"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and chained by location after placement"
