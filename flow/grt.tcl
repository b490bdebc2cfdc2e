# ============================================================================
# grt.tcl : global route and repair on its wires
# ============================================================================

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/$level/setup.tcl

read_level_libraries {SS FF}
load_stage cts
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
set_parasitics_model
set_wire_rc -clock -layer M5
set_dont_use $dont_use_cells
set_layers
before_global_route

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

global_route -congestion_report_file $reports/grt.congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage grt_first

# The test trees are built again on the routed wires, since placement
# and the clock tree moved their loads: at 78% the tile's scan_en reached
# 373 ps of slew on the placement's tree.
global_route -start_incremental
repair_design_test_ports_free
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $reports/grt.congestion.rpt

estimate_parasitics -global_routing
check_placement -verbose
check_supplies
save_stage grt
report_stage grt
report_clock_latency_figures grt core_clk
