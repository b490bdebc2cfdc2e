# ============================================================================
# cts.tcl : tile clock tree and timing repair behind it
# ============================================================================

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/scan.tcl
source $::env(FLOW_DIR)/bdp_tile/setup.tcl

read_corner_libraries {SS FF}
load_stage place
read_constraints $::env(SDC)
set_parasitics_model
set_wire_rc -clock -layer M5
set_dont_use $dont_use_cells
set_layers

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------

estimate_parasitics -placement
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root \
  -sink_clustering_size $cts_cluster -max_skew $cts_max_skew -no_gate_clones
scan_order_by_leaf $scan_out

# Port budgets now count from the tree's mean arrival: read the SDC again
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_stage cts_tree
report_clock_latency_figures cts_tree core_clk

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
check_supplies
save_stage cts
report_stage cts
report_clock_latency_figures cts core_clk
report_clock_skew -digits 1 > $reports/cts.skew.rpt
report_clock_skew -hold -digits 1 >> $reports/cts.skew.rpt
