# ============================================================================
# place.tcl : tile placement, scan chains and placed timing
# ============================================================================

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/scan.tcl
source $::env(FLOW_DIR)/bdp_tile/setup.tcl

read_libraries SS
load_stage pdn
read_constraints $::env(SDC)
set_parasitics_model
set_dont_use $dont_use_cells
set_layers

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

global_placement -timing_driven -routability_driven -density $place_density
release_port_registers

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

scan_stitch core_clk $scan_band $scan_in $scan_out
global_connect
check_constraints

# ----------------------------------------------------------------------------
# Repair and legalization
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_stage global
repair_design_test_ports_free
repair_timing -setup
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
check_supplies
save_stage place
write_def $results/placed.def
report_stage place
report_port_registers place $port_reach
report_congestion place
