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
set m7_pitch       1.800
set m7_offset      2.000
set sram_m5_pitch  2.700
set sram_m5_offset 1.000
set band_width     0.544
set band_spacing   0.096

# Tiles of the row that faces the given way
proc tiles_facing {orient} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "bdp_tile" && [$inst getOrient] eq $orient} {
      lappend names [$inst getName]
    }
  }
  if {$names eq ""} {
    error "no tile faces $orient"
  }
  return $names
}

# Offset from a tile's lower edge to the first strap of a supply pair
# centred in a free M6 band of its abstract, and the number of pairs from
# there that fall in free bands. The bands repeat at the M6 strap pitch,
# and the abstract is free of M6 beyond its last obstruction too.
proc band_straps {name} {
  global band_width band_spacing m6_pitch
  set inst   [[ord::get_db_block] findInst $name]
  set master [$inst getMaster]
  set dbu    [[ord::get_db_tech] getDbUnitsPerMicron]
  set height [expr {double([$master getHeight]) / $dbu}]
  set blocked {}
  foreach box [$master getObstructions] {
    if {[[$box getTechLayer] getName] eq "M6"} {
      lappend blocked [list [expr {double([$box yMin]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
    }
  }
  set free {}
  set top 0.0
  foreach range [lsort -real -index 0 $blocked] {
    lassign $range low high
    if {$low > $top} {
      lappend free [list $top $low]
    }
    set top [expr {max($top, $high)}]
  }
  if {$top < $height} {
    lappend free [list $top $height]
  }
  if {[$inst getOrient] eq "MX"} {
    set free [lmap range $free {
      lassign $range low high
      list [expr {$height - $high}] [expr {$height - $low}]
    }]
  }
  set free [lsort -real -index 0 $free]

  # The first band between two obstructions sets the offset
  set pair [expr {2 * $band_width + $band_spacing}]
  set inner [lindex $free 1]
  lassign $inner low high
  if {$high - $low < $pair} {
    error "$name: free M6 band [format %.3f-%.3f $low $high] is narrower than a supply pair"
  }
  set offset [expr {fmod($low + ($high - $low - $pair) / 2 + $band_width / 2, $m6_pitch)}]

  # Pairs from the offset up, while each lies in a free band
  set count 0
  for {set centre $offset} {$centre + $pair <= $height} {set centre [expr {$centre + $m6_pitch}]} {
    set bottom [expr {$centre - $band_width / 2}]
    set inside 0
    foreach range $free {
      lassign $range low high
      if {$bottom >= $low && $bottom + $pair <= $high} {
        set inside 1
      }
    }
    if {!$inside} {
      break
    }
    incr count
  }
  if {$count < 2} {
    error "$name: free M6 bands are not at the strap pitch"
  }
  return [list [format %.3f $offset] $count]
}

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

# Clock tree: the SRAM clock pins are off the tree while it is built and
# are then hung on the branch of their bank registers, taken from a point
# about 60 ps ahead of those registers
set cts_buffers    {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cts_root       BUFx16f_ASAP7_75t_L
set cts_max_skew   25
set cts_cluster    24

# The first tree reached 100 ps of slew at typical on the tiles' clock pins
# and 180 ps at slow inside the tree, over the long branches to the tiles
set cts_max_slew   40
set cts_distance   80
set sram_lead      60.0

# With the tile pins off the builder's trees, the nearest tree nets to an
# SRAM lie among its bank port's registers, up to about 120 um away
set sram_tap_reach 150.0
set sram_tap_near  60.0

# Clock trunk (trunk.tcl): BUFx16f about every 70 um from the pin north to
# the spine's centre, then an H along the centre strip to one tap for each
# tile column. Each tap may take up to three trim buffers of the sizes
# listed, and delay buffers of about 30 ps bring each tile's clock pin,
# which stays off the tree builder's trees, to the arrival
# that the tile's mean insertion needs: 249.5 ps at SS in the tile's
# insertion report (run closure_6).
# The builder's temporary clocks on the taps take the functional periods;
# the period does not shape a tree.
set trunk_cell       BUFx16f_ASAP7_75t_L
set trunk_tap_cell   BUFx16f_ASAP7_75t_L
set trunk_step       70.0
set trunk_delay_cell BUFx4_ASAP7_75t_L
set trunk_delay_step 30.0
set trunk_trim_cells {BUFx16f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx2_ASAP7_75t_L}
set tile_insertion   249.5
set core_period      740
set cfg_period       4000

# Each SRAM clock pin gets a buffer of its own beside it, so that the tap
# net keeps its slew. The buffer and its input wire took about 75 ps in
# the first tree; each tap is then chosen again with the delay measured.
set sram_clock_buffer BUFx4_ASAP7_75t_L
set sram_buffer_delay 75.0

# Repair margins in ps. After routing, sign-off read the port paths of
# the closure top 6 ps worse than the flow (reference register and
# extraction), so setup keeps 10 ps there.
set setup_margin   5
set hold_margin    10
set route_setup_margin 10
set route_hold_margin  5

# Detailed routing and fill
set route_end_iter 64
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

proc tile_corner_libs {corners} {
  set libs [dict create]
  foreach corner $corners {
    dict set libs $corner [tile_files $corner]
  }
  return $libs
}

# SRAM clock pins, as instance and net, taken off their net
proc detach_sram_clocks {} {
  set detached {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x128"} {
      continue
    }
    set iterm [$inst findITerm clk]
    lappend detached [list $inst [$iterm getNet]]
    $iterm disconnect
  }
  puts "sram clocks: [llength $detached] clock pins taken off the tree"
  return $detached
}

# Registers behind the SRAM's inputs, through buffers and inverters
proc sram_input_registers {inst} {
  set registers {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "clk" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    for {set depth 0} {$depth < 8} {incr depth} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        break
      }
      set source [$driver getInst]
      set master [[$source getMaster] getName]
      if {[regexp {^(SDFH|DFF)} $master]} {
        dict set registers [$source getName] 1
        break
      }
      if {![regexp {^(BUF|INV|HB)} $master]} {
        break
      }
      set net [[$source findITerm A] getNet]
    }
  }
  return [dict keys $registers]
}

# A clock net fed from the port through tree buffers alone, with no clock
# gate on the way
proc ungated_clock_net {net port} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} {
        return 1
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
    if {$net eq "NULL"} {
      return 0
    }
  }
  return 0
}

proc pin_arrival {name} {
  return [get_property [get_pins $name] arrival_max_rise]
}

# Each SRAM clock pin is driven by a buffer of its own, placed beside the
# pin and fed from the ungated clock net near it whose driver's arrival is
# closest to lead ps, plus the buffer's delay, ahead of the mean arrival at
# the SRAM's input registers. A net farther than near um drives the buffer
# from beside its own driver, so that the long wire hangs on the buffer and
# not on the tree: on a tree net it made the registers below that net the
# latest of the top by 10 ps.
proc attach_sram_clocks {detached clock lead reach near buffer delay} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $buffer]
  set drivers [clock_taps $clock]
  set index 0
  set attached {}
  foreach pair $detached {
    lassign $pair inst old_net
    set registers [sram_input_registers $inst]
    if {[llength $registers] == 0} {
      utl::error FLW 30 "[$inst getName]: no registers found behind its inputs"
    }
    set arrivals [lmap name $registers {pin_arrival $name/CLK}]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set target [expr {$mean - $lead - $delay}]
    set pin_box [[$inst findITerm clk] getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    lassign [nearest_tap $drivers $pin_x $pin_y $target $reach [$inst getName]] net tap distance

    set cell [odb::dbInst_create $block $master "sram_clock_buffer_$index"]
    set out [odb::dbNet_create $block "sram_clock_$index"]
    $out setSigType CLOCK
    [$cell findITerm A] connect $net
    [$cell findITerm Y] connect $out
    [$inst findITerm clk] connect $out
    set x $pin_x
    set y $pin_y
    if {$distance > $near} {
      set box [[[$net getFirstOutput] getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    lappend attached [list $inst $mean $cell]
    incr index
  }
  return $attached
}

# Ungated tree nets of the clock, with their drivers. The SRAM clock
# buffers' own nets are left out, since retargeting once hung two SRAM
# buffers on each other's output, a loop. The trunk's nets, the tile pins'
# delay buffers among them, are held and left out too.
proc clock_taps {clock} {
  set taps {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [string match sram_clock_buffer_* [[$driver getInst] getName]] ||
        [lsearch -exact $::trunk_cells [$driver getInst]] >= 0 || ![ungated_clock_net $net $clock]} {
      continue
    }
    lappend taps [list $net $driver]
  }
  return $taps
}

# The tap within reach whose arrival is closest to the target, with a
# small price on distance
proc nearest_tap {taps x y target reach name} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set best {}
  foreach entry $taps {
    lassign $entry net driver
    set box [[$driver getInst] getBBox]
    set distance [expr {(abs(([$box xMin] + [$box xMax]) / 2 - $x) +
                         abs(([$box yMin] + [$box yMax]) / 2 - $y)) / double($dbu)}]
    if {$distance > $reach} {
      continue
    }
    set tap [pin_arrival "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
    set cost [expr {abs($tap - $target) + 0.5 * $distance}]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $net $tap $distance]
    }
  }
  if {$best eq ""} {
    utl::error FLW 31 "$name: no clock net within $reach um of its clock pin"
  }
  return [lrange $best 1 end]
}

# Each SRAM's tap is chosen again with the delay that its buffer and wire
# now show. Run after the buffers are legal and the wires estimated.
proc retarget_sram_clocks {attached clock lead reach} {
  set taps [clock_taps $clock]
  foreach entry $attached {
    lassign $entry inst mean cell
    set input [$cell findITerm A]
    set driver [[$input getNet] getFirstOutput]
    set tap [pin_arrival "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
    set delay [expr {[pin_arrival "[$inst getName]/clk"] - $tap}]
    set box [$cell getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set target [expr {$mean - $lead - $delay}]
    lassign [nearest_tap $taps $x $y $target $reach [$inst getName]] net
    $input disconnect
    $input connect $net
  }
}

# The lead that each SRAM clock reached
proc report_sram_clocks {attached} {
  set handle [open $::reports/sram_clocks.rpt w]
  puts $handle [format "%-40s %9s %9s %9s  %s" sram registers_ps sram_ps lead_ps tap]
  foreach entry $attached {
    lassign $entry inst mean cell
    set sram [pin_arrival "[$inst getName]/clk"]
    set tap [[[$cell findITerm A] getNet] getName]
    puts $handle [format "%-40s %9.1f %9.1f %9.1f  %s" [$inst getName] $mean $sram [expr {$mean - $sram}] $tap]
  }
  close $handle
}

proc read_level_libraries {corners} {
  read_corner_libraries $corners [tile_corner_libs $corners]
}

proc before_global_route {} {
}
