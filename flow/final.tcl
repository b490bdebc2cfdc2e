# ============================================================================
# final.tcl : fill, final database, netlist, parasitics and timing
# ============================================================================

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/$level/setup.tcl

read_level_libraries {SS FF}
load_stage eco
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
set_parasitics_model

# ----------------------------------------------------------------------------
# Fill and final database
# ----------------------------------------------------------------------------

filler_placement $filler_cells
global_connect
check_placement -verbose
check_supplies

# The database and DEF are written before extraction, which drops the
# router's patches.
save_stage final
write_verilog $results/final.v

# The wires are checked before extraction drops the router's patches
run_hook post_final
check_routed_nets

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------

# The timer takes the extracted wires from the written SPEF
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/final.spef
read_spef $results/final.spef
report_stage final
report_clock_latency_figures final core_clk
report_clock_skew -digits 1 > $reports/final.skew.rpt
report_clock_skew -hold -digits 1 >> $reports/final.skew.rpt

# Negative slack at a loaded corner fails the stage
check_slack final
