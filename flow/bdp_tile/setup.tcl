# ============================================================================
# setup.tcl : tile settings by stage
# ============================================================================

# Floorplan
set target_util    0.66
set aspect         1.5
set core_margin    1.08
set pin_layers     {M3 M5}

# Every port is registered within about 10 um of its pin.
set port_rows      16
set port_reach     10.0

# Routing
set signal_layers  M2-M6
set clock_layers   M4-M6
set layer_adjust   0.25

# A third of the M6 tracks stays free for top-level buses over the tile.
set m6_reserve     0.34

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

# Placement
set place_density  0.72
set scan_band      5.4
set scan_in        {scan_in[0] scan_in[1]}
set scan_out       {scan_out[0] scan_out[1]}

proc set_layers {} {
  global signal_layers clock_layers layer_adjust m6_reserve
  set_routing_layers -signal $signal_layers -clock $clock_layers
  set_global_routing_layer_adjustment $signal_layers $layer_adjust
  set_global_routing_layer_adjustment M6 $m6_reserve
}
