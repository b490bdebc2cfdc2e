# ============================================================================
# netlist.tcl : gate netlist of one level for hand-off
# ============================================================================

source $::env(FLOW_DIR)/common.tcl

load_stage final

# Fill and tap cells carry no signal, and have no Liberty view
write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $::env(HANDOFF)/$level.v
