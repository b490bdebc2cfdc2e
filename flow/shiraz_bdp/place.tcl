# ============================================================================
# place.tcl : top placement, scan chains and placed timing
# ============================================================================

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/scan.tcl
source $::env(FLOW_DIR)/shiraz_bdp/setup.tcl

read_libraries SS [tile_files SS]
load_stage pdn
read_constraints $::env(SDC)
set_parasitics_model
set_dont_use $dont_use_cells
set_layers

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

# Every port meets its logic through a buffer of its own, which repair
# keeps: timing-driven placement had taken out the weight ready's buffer to
# save its delay. Inputs under case analysis are left to the test trees,
# and scan outputs get theirs when the chains are linked.
proc keep_port_buffers {ports} {
  foreach port $ports {
    foreach pin [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port]] {
      set cell [get_cells -of_objects $pin]
      if {[string match BUF* [get_property $cell ref_name]]} {
        set_dont_touch $cell
      }
    }
  }
}

buffer_ports -inputs -outputs -buffer_cell BUFx4f_ASAP7_75t_R
keep_port_buffers [get_ports -filter "direction != inout && name !~ scan_out*"]

global_placement -timing_driven -routability_driven -density $place_density

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Chains 0 to 15 run through the tiles. The top has one chain a clock, and
# neither ends on the first stage of a synchronizer.
scan_stitch core_clk $scan_band {scan_in[16]} {scan_out[16]} *sync*stage_1*
scan_stitch cfg_clk  $scan_band {scan_in[17]} {scan_out[17]} *sync*stage_1*
link_tile_chains bdp_tile
global_connect
keep_port_buffers [get_ports scan_out*]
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
check_macros {R0 MX MY R180}

estimate_parasitics -placement
check_supplies
save_stage place
write_def $results/placed.def
report_stage place
report_congestion place
