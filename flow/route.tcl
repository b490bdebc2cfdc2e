# ============================================================================
# route.tcl : detailed route
# ============================================================================

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/$level/setup.tcl

read_level_libraries {SS FF}
load_stage grt
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
set_parasitics_model
set_dont_use $dont_use_cells
set_layers

# The guides come from a fresh global route of the saved design
global_route -congestion_report_file $reports/route.congestion.rpt
detailed_route -output_drc $reports/route.drc.rpt -droute_end_iter $route_end_iter -verbose 1
run_hook post_route
check_router_markers route

save_stage route
