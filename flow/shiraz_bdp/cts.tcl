# ============================================================================
# cts.tcl : top clock trees, SRAM clock taps and timing repair
# ============================================================================

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/shiraz_bdp/setup.tcl
source $::env(FLOW_DIR)/shiraz_bdp/trunk.tcl

read_corner_libraries {SS FF} [tile_corner_libs {SS FF}]
load_stage place
set_parasitics_model
set_wire_rc -clock -layer M5
set_dont_use $dont_use_cells
set_layers

# ----------------------------------------------------------------------------
# Trunk and the trees below its taps
# ----------------------------------------------------------------------------

# The tree builder would put the SRAMs on a macro tree of their own, far
# ahead of the registers: they join their column's tree afterwards.
set detached [detach_sram_clocks]
set taps [build_trunk core_clk $trunk_cell $trunk_tap_cell]
global_connect
detailed_placement
set tile_clocks [detach_tile_clocks]

# Each tap is a clock of its own while the builder runs, so that it makes
# for each column the balanced tree that it would make from a clock port,
# clock gates included.
foreach tap $taps {
  set driver [[[lindex $tap 0] getFirstOutput] getInst]
  create_clock -name [$driver getName] -period $core_period [get_pins [$driver getName]/Y]
}
create_clock -name cfg_clk -period $cfg_period [get_ports cfg_clk]
estimate_parasitics -placement
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root \
  -sink_clustering_size $cts_cluster -max_skew $cts_max_skew -no_gate_clones \
  -max_slew $cts_max_slew -distance_between_buffers $cts_distance
delete_clock [all_clocks]

set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_trunk cts_trunk
balance_taps $taps $trunk_trim_cells
attach_tile_clocks $tile_clocks
global_connect
detailed_placement
estimate_parasitics -placement
balance_tile_pins $taps $trunk_delay_cell $trunk_delay_step [expr {1.05 * $tile_insertion}]
hold_trunk
estimate_parasitics -placement
set attached [attach_sram_clocks $detached core_clk $sram_lead $sram_tap_reach $sram_tap_near \
  $sram_clock_buffer $sram_buffer_delay]
global_connect
detailed_placement
estimate_parasitics -placement
retarget_sram_clocks $attached core_clk $sram_lead $sram_tap_reach
estimate_parasitics -placement
report_sram_clocks $attached
report_stage cts_tree
report_clock_latency_figures cts_tree core_clk
report_trunk cts_tree

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
check_macros {R0 MX MY R180}

estimate_parasitics -placement
check_supplies
save_stage cts
report_stage cts
report_clock_latency_figures cts core_clk
report_clock_skew -digits 1 > $reports/cts.skew.rpt
report_clock_skew -hold -digits 1 >> $reports/cts.skew.rpt
