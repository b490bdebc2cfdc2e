# ============================================================================
# trunk.tcl : the top's clock trunk, placed by query
# ============================================================================
#
# core_clk runs from its pin on the south edge north up the channel between
# the middle tile columns to the centre of the spine, and along the centre
# strip as an H to one tap for each tile column. Each tap feeds its column:
# the clock pins of the column's two tiles, the clock gates and registers of
# the bank port and of the feeder and gather parts placed there, and later
# the column's SRAM clock pins. Below each tap the tree builder makes a
# balanced tree of its own, and the taps are then evened out by delay
# buffers ahead of the faster taps.

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc centre_of {box} {
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
               [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# A trunk buffer centred on x y (um), fed from the net from. Its output
# net takes the buffer's name with _out, since a netlist can't give a cell
# and a wire one name.
proc trunk_buffer {name cell x y from} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL"} {
    utl::error FLW 40 "no cell $cell for $name"
  }
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  [$inst findITerm A] connect $from
  [$inst findITerm Y] connect $net
  $inst setLocation [expr {round($x * $dbu) - [$master getWidth] / 2}] \
    [expr {round($y * $dbu) - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  lappend ::trunk_cells $inst
  return $net
}

# Clock pins on the port's net: registers, clock gates and tile pins
proc clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [lsearch -exact $::trunk_cells [$iterm getInst]] < 0} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

# Each sink moves to the tap nearest its instance. taps is a list of
# {net x y}; the count of sinks on each tap is returned.
proc move_to_taps {sinks taps} {
  set counts [dict create]
  foreach iterm $sinks {
    lassign [centre_of [[$iterm getInst] getBBox]] x y
    set best ""
    foreach tap $taps {
      lassign $tap net tap_x tap_y
      set distance [expr {abs($x - $tap_x) + abs($y - $tap_y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $net]
      }
    }
    set net [lindex $best 1]
    $iterm disconnect
    $iterm connect $net
    dict incr counts [$net getName]
  }
  return $counts
}

# Centre strip between the SRAM rows and the x of each tile column
proc spine_geometry {} {
  set block [ord::get_db_block]
  set middle [microns [expr {[[$block getDieArea] dy] / 2}]]
  set lower_top 0.0
  set upper_bottom [microns [[$block getDieArea] dy]]
  set columns {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    lassign [centre_of [$inst getBBox]] x y
    if {$master eq "fakeram_256x128"} {
      set box [$inst getBBox]
      if {$y < $middle} {
        set lower_top [expr {max($lower_top, [microns [$box yMax]])}]
      } else {
        set upper_bottom [expr {min($upper_bottom, [microns [$box yMin]])}]
      }
    } elseif {$master eq "bdp_tile"} {
      lassign [centre_of [[$inst findITerm core_clk] getBBox]] pin_x pin_y
      lappend columns [format %.3f $pin_x]
    }
  }
  set columns [lsort -real -unique $columns]
  if {[llength $columns] != 4} {
    utl::error FLW 41 "trunk: expected 4 tile columns, found [llength $columns]"
  }
  return [list [expr {($lower_top + $upper_bottom) / 2}] $columns]
}

# Builds the trunk and moves every sink of the port's net onto the taps.
# Returns the taps as {net x y}.
proc build_trunk {port cell tap_cell} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set clock_net [$bterm getNet]
  lassign [centre_of [[lindex [$bterm getBPins] 0] getBBox]] pin_x pin_y
  lassign [spine_geometry] strip_y columns
  set sinks [clock_sinks $clock_net]

  # North: a root by the pin and repeaters about every 70 um
  set rise [expr {$strip_y - $pin_y}]
  set repeaters [expr {max(0, int(ceil($rise / $::trunk_step)) - 1)}]
  set net [trunk_buffer clock_root $cell $pin_x [expr {$pin_y + 2.0}] $clock_net]
  for {set index 1} {$index <= $repeaters} {incr index} {
    set y [expr {$pin_y + $rise * $index / ($repeaters + 1)}]
    set net [trunk_buffer clock_north_$index $cell $pin_x $y $net]
  }
  set centre [trunk_buffer clock_centre $cell $pin_x $strip_y $net]

  # The H: a repeater and a branch buffer on each side, the branch midway
  # between its two columns, so that every tap sees the same wire
  set taps {}
  foreach side {west east} pair [list [lrange $columns 0 1] [lrange $columns 2 3]] {
    set branch_x [expr {([lindex $pair 0] + [lindex $pair 1]) / 2}]
    set repeater [trunk_buffer clock_${side}_repeater $cell [expr {($pin_x + $branch_x) / 2}] $strip_y $centre]
    set branch [trunk_buffer clock_${side}_branch $cell $branch_x $strip_y $repeater]
    foreach x $pair {
      set column [lsearch $columns $x]
      lappend taps [list [trunk_buffer clock_tap_$column $tap_cell $x $strip_y $branch] $x $strip_y]
    }
  }
  set taps [lsort -index 0 -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $taps]

  set counts [move_to_taps $sinks $taps]
  puts "trunk: [llength $::trunk_cells] buffers, [llength $sinks] sinks on [llength $taps] taps: $counts"
  return $taps
}

# Trunk cells and nets stay as placed through repair
proc hold_trunk {} {
  foreach inst $::trunk_cells {
    set_dont_touch [get_cells [$inst getName]]
    set_dont_touch [get_nets [[[$inst findITerm Y] getNet] getName]]
  }
}

# Registers at the leaves of the tree below a net, through buffers,
# inverters and clock gates
proc tree_registers {net} {
  set registers {}
  set frontier [list $net]
  for {set depth 0} {$depth < 24 && [llength $frontier]} {incr depth} {
    set following {}
    foreach current $frontier {
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(SDFH|DFF)} $master]} {
          lappend registers "[$inst getName]/[[$iterm getMTerm] getName]"
        } elseif {[regexp {^(BUF|INV)} $master]} {
          lappend following [[$inst findITerm Y] getNet]
        } elseif {[regexp {^ICG} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
          lappend following [[$inst findITerm GCLK] getNet]
        }
      }
    }
    set frontier $following
  }
  return $registers
}

proc mean_arrival {pins} {
  set arrivals [lmap pin $pins {get_property [get_pins $pin] arrival_max_rise}]
  return [expr {[tcl::mathop::+ {*}$arrivals] / max(1, [llength $arrivals])}]
}

# Delay buffers ahead of the taps whose registers come early. Run with the
# constraints read and the clocks propagated.
proc tap_means {taps} {
  return [lmap tap $taps {mean_arrival [tree_registers [lindex $tap 0]]}]
}

proc tap_delay {tap cell index} {
  set tap_inst [[[lindex $tap 0] getFirstOutput] getInst]
  set input [$tap_inst findITerm A]
  set from [$input getNet]
  lassign [centre_of [$tap_inst getBBox]] x y
  set delay [trunk_buffer "[$tap_inst getName]_delay_$index" $cell [expr {$x - 2.0 - $index}] $y $from]
  $input disconnect
  $input connect $delay
  return [list $input $from $delay]
}

proc remove_tap_delay {inserted} {
  lassign $inserted input from delay
  set inst [[$delay getFirstOutput] getInst]
  $input disconnect
  $input connect $from
  set ::trunk_cells [lsearch -all -inline -not -exact $::trunk_cells $inst]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $delay
}

# Each trim, none or up to three of the candidate cells in series, is
# measured ahead of the first tap. Each tap then takes one trim, in the
# combination that gives the narrowest spread of the taps' mean arrivals,
# and of equal spreads the earliest. A single 30 ps buffer is too coarse:
# taps 16 to 22 ps early either stayed so or moved the spread to the other
# side. Without the tile pins in the builder's trees, one column's
# registers came 80 ps before the others'.
proc balance_taps {taps cells} {
  set means [tap_means $taps]
  set trims [list {}]
  set count [llength $cells]
  for {set first 0} {$first < $count} {incr first} {
    lappend trims [list [lindex $cells $first]]
    for {set second $first} {$second < $count} {incr second} {
      lappend trims [list [lindex $cells $first] [lindex $cells $second]]
      for {set third $second} {$third < $count} {incr third} {
        lappend trims [list [lindex $cells $first] [lindex $cells $second] [lindex $cells $third]]
      }
    }
  }
  set options {0.0}
  foreach trim [lrange $trims 1 end] {
    set inserted {}
    set index 0
    foreach cell $trim {
      lappend inserted [tap_delay [lindex $taps 0] $cell $index]
      incr index
    }
    estimate_parasitics -placement
    lappend options [expr {[lindex [tap_means [lrange $taps 0 0]] 0] - [lindex $means 0]}]
    foreach item [lreverse $inserted] {
      remove_tap_delay $item
    }
  }
  estimate_parasitics -placement
  puts "trunk: [llength $options] tap delay options from 0 to [format %.1f [tcl::mathfunc::max {*}$options]] ps"

  # For each latest arrival that a tap can reach, every tap takes the trim
  # that brings it nearest below it
  set best {}
  set best_spread 0.0
  set best_latest 0.0
  foreach mean $means {
    foreach option $options {
      set latest [expr {$mean + $option}]
      set choice {}
      set shifted {}
      foreach other $means {
        set pick 0
        set value $other
        for {set index 0} {$index < [llength $options]} {incr index} {
          set candidate [expr {$other + [lindex $options $index]}]
          if {$candidate <= $latest + 0.01 && $candidate > $value} {
            set pick $index
            set value $candidate
          }
        }
        lappend choice $pick
        lappend shifted $value
      }
      if {[tcl::mathfunc::max {*}$shifted] > $latest + 0.01} {
        continue
      }
      set spread [expr {$latest - [tcl::mathfunc::min {*}$shifted]}]
      if {$best eq "" || $spread < $best_spread - 0.5 ||
          (abs($spread - $best_spread) <= 0.5 && $latest < $best_latest)} {
        set best $choice
        set best_spread $spread
        set best_latest $latest
      }
    }
  }

  foreach tap $taps mean $means option $best {
    set tap_inst [[[lindex $tap 0] getFirstOutput] getInst]
    set trim [lindex $trims $option]
    if {[llength $trim] == 0} {
      puts [format "trunk: %s registers at %.1f ps, no delay buffer" [$tap_inst getName] $mean]
      continue
    }
    puts [format "trunk: %s registers at %.1f ps, %s of %.1f ps" [$tap_inst getName] $mean \
      [join [lmap cell $trim {regsub {_ASAP7_75t_.*} $cell {}}] +] [lindex $options $option]]
    set index 0
    foreach cell $trim {
      tap_delay $tap $cell $index
      incr index
    }
  }
  puts [format "trunk: tap means within %.1f ps" $best_spread]
}

# Arrival at each trunk buffer's output and at the registers below it
proc report_trunk {stage} {
  set handle [open $::reports/$stage.trunk.rpt w]
  puts $handle [format "%-24s %-10s %7s %7s %9s %9s %8s %8s %8s" buffer cell x_um y_um output_ps registers min_ps mean_ps max_ps]
  foreach inst $::trunk_cells {
    lassign [centre_of [$inst getBBox]] x y
    set output [get_property [get_pins [$inst getName]/Y] arrival_max_rise]
    set arrivals [lsort -real [lmap pin [tree_registers [[$inst findITerm Y] getNet]] {
      get_property [get_pins $pin] arrival_max_rise
    }]]
    set count [llength $arrivals]
    if {$count == 0} {
      set arrivals {0.0}
    }
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / max($count, 1)}]
    puts $handle [format "%-24s %-10s %7.1f %7.1f %9.1f %9d %8.1f %8.1f %8.1f" [$inst getName] \
      [regsub {_ASAP7_75t_.*} [[$inst getMaster] getName] {}] $x $y $output $count \
      [lindex $arrivals 0] $mean [lindex $arrivals end]]
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "bdp_tile"} {
      puts $handle [format "%-24s %-10s %7s %7s %9.1f" [$inst getName] pin "" "" \
        [get_property [get_pins [$inst getName]/core_clk] arrival_max_rise]]
    }
  }
  close $handle
}

set trunk_cells {}

# The trunk's cells in a later session, found by name
proc find_trunk_cells {} {
  set ::trunk_cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^clock_(root|north_[0-9]+|centre|west_repeater|west_branch|east_repeater|east_branch|tap_[0-9]+(_delay_[0-9]+)?)$} [$inst getName]] || [regexp {^u_tile_[0-9]+_clock_delay_[0-9]+$} [$inst getName]]} {
      lappend ::trunk_cells $inst
    }
  }
  return [llength $::trunk_cells]
}

# Tile clock pins leave their taps while the tree builder runs. The
# builder would otherwise balance every register of a column against a
# tile pin three or four levels down its tree plus the tile's latest
# register, which puts the top's registers 30 to 40 ps past the arrival
# that the tiles' mean insertion asks for.
proc detach_tile_clocks {} {
  set detached {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "bdp_tile"} {
      continue
    }
    set iterm [$inst findITerm core_clk]
    lappend detached [list $inst [$iterm getNet]]
    $iterm disconnect
  }
  puts "trunk: [llength $detached] tile clock pins taken off the taps"
  return $detached
}

# Each tile clock pin goes back on the tap that fed it
proc attach_tile_clocks {detached} {
  foreach pair $detached {
    lassign $pair inst net
    [$inst findITerm core_clk] connect $net
  }
}

# Each tile's clock pin is brought to the arrival that puts the tile's
# registers, at its mean insertion, beside the top's registers: the tree
# builder balances a tile pin against the tile's latest register (the
# Liberty's max_clock_tree_path), which left the pins about 45 ps early.
# insertion is the tile's mean at the slow corner, late by the derate.
proc balance_tile_pins {taps cell step insertion} {
  set registers {}
  foreach tap $taps {
    lappend registers {*}[tree_registers [lindex $tap 0]]
  }
  set target [expr {[mean_arrival $registers] - $insertion}]
  set block [ord::get_db_block]
  set added 0
  for {set round 0} {$round < 4} {incr round} {
    set moved 0
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ne "bdp_tile"} {
        continue
      }
      set pin [$inst findITerm core_clk]
      set arrival [get_property [get_pins [$inst getName]/core_clk] arrival_max_rise]
      if {$target - $arrival < 2.0 * $step / 3.0} {
        continue
      }
      lassign [centre_of [$pin getBBox]] x y
      set from [$pin getNet]
      set delay [trunk_buffer "[$inst getName]_clock_delay_$added" $cell $x $y $from]
      $pin disconnect
      $pin connect $delay
      incr added
      incr moved
    }
    if {$moved == 0} {
      break
    }
    global_connect
    detailed_placement
    estimate_parasitics -placement
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "bdp_tile"} {
      puts [format "trunk: %s clock pin at %.1f ps, target %.1f ps" [$inst getName] \
        [get_property [get_pins [$inst getName]/core_clk] arrival_max_rise] $target]
    }
  }
  return $added
}
