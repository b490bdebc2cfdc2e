# ============================================================================
# top_abstract.tcl : LEF abstract of the routed top
# ============================================================================

source $::env(FLOW_DIR)/common.tcl

load_stage final

# Every layer that the top uses (M1 to M7) is blocked whole, which leaves
# M8 and above to the chip.
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF)/$level.lef
