# ============================================================================
# floorplan.tcl : top outline, tiles, SRAM spine, pins and scan flops
# ============================================================================

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/scan.tcl
source $::env(FLOW_DIR)/shiraz_bdp/setup.tcl

read_physical [tile_files lef]
read_libraries SS [tile_files SS]
read_verilog $::env(NETLIST)
link_design shiraz_bdp
read_constraints $::env(SDC)
set_parasitics_model
set_dont_use $dont_use_cells
check_constraints

# ----------------------------------------------------------------------------
# Macros by query
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc first_number {name} {
  if {![regexp {(\d+)} $name -> number]} {
    utl::error FLW 20 "no index in macro name $name"
  }
  return [scan $number %d]
}

# Tiles by index, and each tile's two SRAMs by the index of their bank
# port, lower name first.
set tiles [dict create]
set srams [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {$master eq "bdp_tile"} {
    dict set tiles [first_number $name] $inst
  } elseif {$master eq "fakeram_256x128"} {
    dict lappend srams [first_number $name] $name
  }
}
if {[dict size $tiles] != 8} {
  utl::error FLW 21 "expected 8 tiles, found [dict size $tiles]"
}
foreach column [dict keys $tiles] {
  if {![dict exists $srams $column] || [llength [dict get $srams $column]] != 2} {
    utl::error FLW 22 "tile $column has no SRAM pair"
  }
}

set tile_master [[dict get $tiles 0] getMaster]
set tile_width  [expr {double([$tile_master getWidth]) / $dbu}]
set tile_height [expr {double([$tile_master getHeight]) / $dbu}]
set sram_master [[ord::get_db] findMaster fakeram_256x128]
set sram_width  [expr {double([$sram_master getWidth]) / $dbu}]
set sram_height [expr {double([$sram_master getHeight]) / $dbu}]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# Tiles sit on a 0.432 um step (sites, M3 and M5 tracks) so that their
# pins land on the top's tracks, and rows of the top on 0.27 um.
proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}
set column_step [snap [expr {$tile_width + $tile_channel}] 0.432]
set tile_channel [expr {$column_step - $tile_width}]

set lower_tile_y $core_margin
set lower_sram_y [expr {$lower_tile_y + $tile_height + $tile_gap}]
set strip_y      [expr {$lower_sram_y + $sram_height}]
set upper_sram_y [expr {$strip_y + $centre_strip}]
set upper_tile_y [snap [expr {$upper_sram_y + $sram_height + $tile_gap}] $row_pitch]

set die_width  [expr {2 * $core_margin + 4 * $tile_width + 3 * $tile_channel}]
set die_height [expr {$upper_tile_y + $tile_height + $core_margin}]
set die_height [expr {ceil($die_height / $row_pitch - 1e-6) * $row_pitch}]
puts [format "floorplan: die %.3f x %.3f um, tile %.3f x %.3f um, channel %.3f um" \
  $die_width $die_height $tile_width $tile_height $tile_channel]

initialize_floorplan -site $site \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl
set_layers

# ----------------------------------------------------------------------------
# Tiles and SRAMs
# ----------------------------------------------------------------------------

# Tiles 0 to 3 form the upper row with pins facing south, tiles 4 to 7 the
# lower row mirrored in y. The SRAM pair of a tile stands between the tile
# and the centre strip, pins facing the bank port channel and control pins
# (the upper end of an SRAM in R0) facing the tile.
foreach column [lsort -integer [dict keys $tiles]] {
  set tile [dict get $tiles $column]
  set slot [expr {$column % 4}]
  set tile_x [expr {$core_margin + $slot * $column_step}]
  set centre [expr {$tile_x + $tile_width / 2.0}]
  set pair [lsort [dict get $srams $column]]
  set left_x  [snap [expr {$centre - $sram_channel / 2.0 - $sram_width}] $site_step]
  set right_x [snap [expr {$centre + $sram_channel / 2.0}] $site_step]

  # SRAM pins are on M4, whose tracks are 0.048 um apart from 0.012. A
  # mirrored SRAM needs its origin half a track off to land them.
  if {$column < 4} {
    place_macro -macro_name [$tile getName] -location [list $tile_x $upper_tile_y] -orientation R0
    set sram_y [snap $upper_sram_y 0.048]
    place_macro -macro_name [lindex $pair 0] -location [list $left_x $sram_y] -orientation MY
    place_macro -macro_name [lindex $pair 1] -location [list $right_x $sram_y] -orientation R0
  } else {
    place_macro -macro_name [$tile getName] -location [list $tile_x $lower_tile_y] -orientation MX
    set sram_y [expr {[snap $lower_sram_y 0.048] + 0.024}]
    place_macro -macro_name [lindex $pair 0] -location [list $left_x $sram_y] -orientation R180
    place_macro -macro_name [lindex $pair 1] -location [list $right_x $sram_y] -orientation MX
  }
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}
check_macros {R0 MX MY R180}

# ----------------------------------------------------------------------------
# Rows, taps and halos
# ----------------------------------------------------------------------------

cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------

scan_swap scan_en $scan_exclude

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Channel input on the west edge and weights on the east edge, both at the
# spine. Registers, the top's own chains, scan control, clocks and resets on
# the south edge at the middle, with core_clk at the centre below the clock
# trunk. The tiles' chains enter and leave on the south edge under their
# column, below the tiles' test pins: from the middle, the far columns'
# chains ran 450 um and missed the input and output budgets at SS.
set spine_low  [format %.3f $lower_sram_y]
set spine_high [format %.3f [expr {$upper_sram_y + $sram_height}]]
set middle [expr {$die_width / 2.0}]
set clock_x [expr {0.016 + 0.064 * round(($middle - 0.016) / 0.064)}]
place_pin -pin_name core_clk -layer M7 -location [list $clock_x 0] -force_to_die_boundary

set_io_pin_constraint -pin_names [get_ports s_axis_chan_*] -region left:$spine_low-$spine_high
set_io_pin_constraint -pin_names [get_ports m_axis_wgt_*] -region right:$spine_low-$spine_high
set_io_pin_constraint -pin_names [get_ports {csr_* scan_en test_mode cfg_clk core_rst_n cfg_rst_n
                                             scan_in[16] scan_in[17] scan_out[16] scan_out[17]}] \
  -region bottom:[format %.3f [expr {$middle - 30.0}]]-[format %.3f [expr {$middle + 30.0}]]
for {set slot 0} {$slot < 4} {incr slot} {
  set pins {}
  foreach tile [list $slot [expr {$slot + 4}]] {
    foreach chain [list [expr {2 * $tile}] [expr {2 * $tile + 1}]] {
      lappend pins scan_in\[$chain\] scan_out\[$chain\]
    }
  }
  set tile_x [expr {$core_margin + $slot * $column_step}]
  set_io_pin_constraint -pin_names [get_ports $pins] \
    -region bottom:[format %.3f [expr {$tile_x + 0.75 * $tile_width}]]-[format %.3f [expr {$tile_x + $tile_width - 2.0}]]
}
place_pins -hor_layers $pin_layers_h -ver_layers $pin_layers_v -corner_avoidance 2.0

save_stage floorplan
report_stage floorplan 0
