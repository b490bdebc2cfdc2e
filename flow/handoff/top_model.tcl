# ============================================================================
# top_model.tcl : timing model of the top with its tiles, one corner
# ============================================================================

source $::env(FLOW_DIR)/common.tcl

set corner  $::env(CORNER)
set handoff $::env(HANDOFF)
set block   $::env(BLOCK)

# The tiles are read flat, each from its own netlist and SPEF, so that the
# model holds their registers and wires as routed and not a second model.
read_libraries $corner
read_verilog $::env(FLAT_NETLIST)
link_design $level

set ::clock_tree_built 1
read_constraints $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

read_spef $handoff/${level}_$corner.spef
set copies 0
foreach inst [get_cells -filter "ref_name == $block" *] {
  read_spef -path [get_full_name $inst] $::env(BLOCK_HANDOFF)/${block}_$corner.spef
  incr copies
}
if {$copies == 0} {
  utl::error FLW 40 "no instance of $block in $level"
}
report_parasitic_annotation

write_timing_model -library_name ${level}_$corner $handoff/${level}_$corner.lib
