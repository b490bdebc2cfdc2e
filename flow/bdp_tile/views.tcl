# ============================================================================
# views.tcl : tile abstract and timing view of one corner
# ============================================================================

source $::env(FLOW_DIR)/common.tcl

set corner $::env(CORNER)
set views  $::env(VIEWS)
file mkdir $views

read_libraries $corner
load_stage place

# The views' SDC leaves out the port driver, which write_timing_model
# would otherwise fold into every arc.
read_constraints $::env(VIEW_SDC)
set_parasitics_model
estimate_parasitics -placement

write_timing_model -library_name bdp_tile_$corner $views/bdp_tile_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/bdp_tile.lef
}
