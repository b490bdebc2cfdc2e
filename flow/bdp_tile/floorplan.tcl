# ============================================================================
# floorplan.tcl : tile outline, pins, taps and scan flops
# ============================================================================

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/scan.tcl
source $::env(FLOW_DIR)/bdp_tile/setup.tcl

read_physical
read_libraries SS
read_verilog $::env(NETLIST)
link_design bdp_tile
read_constraints $::env(SDC)
set_parasitics_model
set_dont_use $dont_use_cells
check_constraints

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# The core is the frozen outline less its margin. The cell area counts the
# scan flops, which the swap below adds (0.27 um more for each flop).
set figures [cell_figures]
set cell_area [expr {[dict get $figures area] + 0.27 * $row_pitch * [dict get $figures flops]}]
set die_width  [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "floorplan: starting utilization %.1f%%" [expr {100.0 * $cell_area / ($core_width * $core_height)}]]
puts [format "floorplan: cells %.0f um2, core %.3f x %.3f um, die %.3f x %.3f um" \
  $cell_area $core_width $core_height $die_width $die_height]

initialize_floorplan -site $site \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl
set_layers

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------

scan_swap scan_en

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Every port is on the south edge, which faces the spine. The memory port
# takes the middle half above the bank port channel, with core_clk at the
# centre, job control the west quarter and test the east quarter.
set quarter [expr {$die_width / 4.0}]
set memory_pins  [get_ports {mem_*}]
set job_pins     [get_ports {job_* rst_n}]
set test_pins    [get_ports {scan_* test_mode}]

set clock_x [expr {0.012 + 0.048 * round(($die_width / 2.0 - 0.012) / 0.048)}]
place_pin -pin_name core_clk -layer M5 -location [list $clock_x 0] -force_to_die_boundary

set_io_pin_constraint -pin_names $memory_pins \
  -region bottom:[format %.3f $quarter]-[format %.3f [expr {3 * $quarter}]]
set_io_pin_constraint -pin_names $job_pins  -region bottom:0-[format %.3f $quarter]
set_io_pin_constraint -pin_names $test_pins \
  -region bottom:[format %.3f [expr {3 * $quarter}]]-[format %.3f $die_width]
place_pins -hor_layers M4 -ver_layers $pin_layers -corner_avoidance 1.0

# ----------------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------------

place_port_registers $port_rows $port_reach

save_stage floorplan
report_stage floorplan 0
