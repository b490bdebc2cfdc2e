# ============================================================================
# setup.tcl : tile settings by stage
# ============================================================================

# Floorplan: the outline frozen at RTL freeze (specification, Floorplan),
# 155.52 x 104.22 um. The core is 355 steps of 0.432 um wide, the common
# step of sites and M3 and M5 tracks, and 378 rows high.
set core_width     153.360
set core_height    102.060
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
set place_density  0.80
set scan_band      5.4
set scan_in        {scan_in[0] scan_in[1]}
set scan_out       {scan_out[0] scan_out[1]}

proc set_layers {} {
  global signal_layers clock_layers layer_adjust m6_reserve
  set_routing_layers -signal $signal_layers -clock $clock_layers
  set_global_routing_layer_adjustment $signal_layers $layer_adjust
  set_global_routing_layer_adjustment M6 $m6_reserve
}

# Clock tree: LVT buffers on M5-class wires, skew bounded so that the port
# registers stay within the port skew limit
set cts_buffers    {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cts_root       BUFx16f_ASAP7_75t_L
set cts_max_skew   20
set cts_cluster    24

# Repair margins in ps: hold is repaired at FF with room for the flat
# timing's extra hold inside a block. Sign-off read the routed tile's setup
# 3 ps worse than the flow, so routed setup keeps 5 ps.
set setup_margin   5
set hold_margin    10
set route_setup_margin 5
set route_hold_margin  5

# M6 over the tile: in each 5.4 um strap period, the band from 2.4 to
# 4.2 um above the strap offset (28 of 84 tracks) is kept free of tile
# wires for the top.
set m6_band_low    2.4
set m6_band_high   4.2

# Detailed routing
set route_end_iter 64

# Routing blockages on M6 in the band of every strap period that the top
# may use; the bands are cut out of the abstract's M6 obstruction too.
proc m6_bands {} {
  global m6_band_low m6_band_high
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set bands {}
  foreach swire [[$block findNet VDD] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M6"} {
        continue
      }
      set centre [expr {([$box yMin] + [$box yMax]) / 2}]
      set low  [expr {$centre + int($m6_band_low * $dbu)}]
      set high [expr {$centre + int($m6_band_high * $dbu)}]
      if {$high <= [$die yMax]} {
        lappend bands [list $low $high]
      }
    }
  }
  return [lsort -integer -index 0 -unique $bands]
}

proc reserve_m6_bands {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set layer [[ord::get_db_tech] findLayer M6]
  set bands [m6_bands]
  foreach band $bands {
    odb::dbObstruction_create $block $layer [$die xMin] [lindex $band 0] [$die xMax] [lindex $band 1]
  }
  puts "m6 reserve: [llength $bands] bands kept free for the top"
  return $bands
}

proc release_m6_bands {} {
  set block [ord::get_db_block]
  set removed 0
  foreach obstruction [$block getObstructions] {
    if {[[[$obstruction getBBox] getTechLayer] getName] eq "M6"} {
      odb::dbObstruction_destroy $obstruction
      incr removed
    }
  }
  return $removed
}

# Fill after routing, widest first: decap cells down to four sites, then
# the two fillers for the last gaps, in each Vt so that a gap takes its
# neighbours' implant. The router works on M2 and above, so the decaps'
# M1 shapes meet no routed wire.
set filler_cells {}
foreach width {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
  foreach vt {R L SL} {
    lappend filler_cells ${width}_ASAP7_75t_$vt
  }
}

proc read_level_libraries {corners} {
  read_corner_libraries $corners
}

# The M6 bands for the top are routing blockages from global route on
proc before_global_route {} {
  reserve_m6_bands
}
