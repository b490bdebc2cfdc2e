# ============================================================================
# constraints.tcl : constraints of one mode as applied to the layout
# ============================================================================

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/$level/setup.tcl

set mode $::env(MODE)

# The top reads its tiles through the tile's hand-off Liberty
set block_libs {}
if {[info exists ::env(BLOCK_LIBS)]} {
  set block_libs $::env(BLOCK_LIBS)
}
read_libraries SS $block_libs
load_stage final

# The port budgets count from the register nearest the mean clock arrival,
# which only the routed clock tree gives. The written file names that
# register's clock pin, so it stands without the helper that found it.
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
write_sdc -digits 2 $::env(HANDOFF)/${level}_$mode.sdc
