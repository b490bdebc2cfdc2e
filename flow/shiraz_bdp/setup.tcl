# ============================================================================
# setup.tcl : top-level settings by stage
# ============================================================================

# Floorplan
set core_margin    2.16
set tile_channel   8.0
set tile_gap       5.4
set sram_channel   14.0
set centre_strip   18.0
set macro_halo     1.08
set pin_layers_h   {M4 M6}
set pin_layers_v   {M5 M7}

# Reset synchronizers stay out of every scan chain
set scan_exclude   {*_reset_sync.*}

# Routing
set signal_layers  M2-M7
set clock_layers   M4-M7
set layer_adjust   0.25

# Power grid
set rail_width     0.018
set m5_width       0.120
set m5_spacing     0.072
set m5_pitch       5.400
set m5_offset      0.300
set m6_width       0.288
set m6_spacing     0.096
set m6_pitch       5.400
set m6_offset      0.513
set m7_width       0.544
set m7_spacing     0.128
set m7_pitch       10.800
set m7_offset      2.000
set sram_m5_pitch  2.700
set sram_m5_offset 1.000

# Placement
set place_density  0.60
set scan_band      5.4

proc set_layers {} {
  global signal_layers clock_layers layer_adjust
  set_routing_layers -signal $signal_layers -clock $clock_layers
  set_global_routing_layer_adjustment $signal_layers $layer_adjust
}

proc tile_files {kind} {
  set views $::env(TILE_VIEWS)
  switch $kind {
    lef     { return [list $views/bdp_tile.lef] }
    default { return [list $views/bdp_tile_$kind.lib] }
  }
}
