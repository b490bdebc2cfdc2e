# ============================================================================
# extract.tcl : parasitics of one level at one corner
# ============================================================================

source $::env(FLOW_DIR)/common.tcl

set corner  $::env(CORNER)
set handoff $::env(HANDOFF)

load_stage final

# The kit's extraction rules hold a single model (DensityModel 0), so every
# corner's SPEF comes from that model. The file is named by corner so that
# per-corner rules can take its place later.
define_process_corner -ext_model_index 0 $platform/rcx_patterns.rules
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $handoff/${level}_$corner.spef
