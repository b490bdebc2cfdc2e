# ============================================================================
# scan.tcl : scan flop swap and chain stitching by location
# ============================================================================

# Each DFFHQNxN becomes SDFHxN of the same threshold voltage. Both have QN
# only, so every chain inverts. Flops with an asynchronous reset have no
# scan twin and stay out of scan, as do those matching an exclude pattern
# (the reset synchronizers' retiming flops).
proc scan_swap {enable_port {exclude {}}} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable_net [[$block findBTerm $enable_port] getNet]
  set swapped 0
  set left {}
  set kept {}
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> drive vt]} {
      if {[regexp {^(DFF|DHL|DLL)} $master_name]} {
        lappend left "[$inst getName] ($master_name)"
      }
      continue
    }
    set name [$inst getName]
    set skip 0
    foreach pattern $exclude {
      if {[string match $pattern $name]} {
        set skip 1
      }
    }
    if {$skip} {
      lappend kept $name
      continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan_inst findITerm $pin] connect $net
      }
    }
    [$scan_inst findITerm SE] connect $enable_net
    incr swapped
  }
  foreach item $left {
    if {![string match *DFFASRHQN* $item]} {
      utl::error FLW 10 "flop without a scan twin: $item"
    }
  }
  puts "scan: $swapped flops swapped, [llength $left] asynchronous and [llength $kept] excluded flops left out"
  return $swapped
}

# Scan flops clocked by the given clock, in a serpentine over columns of
# band microns, so that each link is short. The columns start on the side
# of the die nearer the first scan input.
proc scan_order {clock band in_port} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set step [expr {int($band * $dbu)}]
  set die [$block getDieArea]
  set pin_box [[lindex [[$block findBTerm $in_port] getBPins] 0] getBBox]
  set from_east [expr {[$pin_box xMin] > ([$die xMin] + [$die xMax]) / 2}]
  set items {}
  foreach cell [all_registers -clock [get_clocks $clock] -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set box [$inst getBBox]
    set column [expr {[$box xMin] / $step}]
    if {$from_east} {
      set column [expr {-$column}]
    }
    set y [$box yMin]
    if {$column % 2} {
      set y [expr {-$y}]
    }
    lappend items [list $column $y $inst]
  }
  set sorted {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $items]] {
    lappend sorted [lindex $item 2]
  }
  return $sorted
}

# Hook a list of scan flops between a scan input and a scan output port.
# The output port loses its constant driver.
proc scan_link {flops in_port out_port} {
  set block [ord::get_db_block]
  set in_net [[$block findBTerm $in_port] getNet]
  set previous $in_net
  foreach inst $flops {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_[$inst getName]_qn"]
      [$inst findITerm QN] connect $previous
    }
  }

  drive_port $out_port $previous
}

# A scan output port takes the net of its chain's last stage through a
# buffer of its own at the pin, so that no port meets logic directly. The
# tie cell that held it low in the netlist goes.
proc drive_port {out_port previous {buffer_cell BUFx4_ASAP7_75t_R}} {
  set block [ord::get_db_block]
  set out_term [$block findBTerm $out_port]
  set old_net [$out_term getNet]
  $out_term disconnect

  set name [string map {[ _ ] {}} $out_port]
  set port_net [odb::dbNet_create $block "${name}_port"]
  $out_term connect $port_net
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_cell] "${name}_buffer"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $port_net
  set pin [[lindex [$out_term getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  if {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0} {
    set loads 0
    set drivers {}
    foreach iterm [$old_net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach tie $drivers {
        odb::dbInst_destroy $tie
      }
      odb::dbNet_destroy $old_net
    }
  }
}

proc pin_distance {inst port} {
  set box [$inst getBBox]
  set pin [[lindex [[[ord::get_db_block] findBTerm $port] getBPins] 0] getBBox]
  return [expr {abs([$box xMin] - [$pin xMin]) + abs([$box yMin] - [$pin yMin])}]
}

proc nearest_flop {flops port {avoid ""}} {
  set best ""
  foreach inst $flops {
    if {$avoid ne "" && [string match $avoid [$inst getName]]} {
      continue
    }
    if {$best eq "" || [pin_distance $inst $port] < [pin_distance $best $port]} {
      set best $inst
    }
  }
  return $best
}

# Split the flops of one clock into chains of near equal length. Each
# chain starts on the flop nearest its scan input and ends on the one
# nearest its scan output, which keeps both port paths short. The long
# links this leaves inside a chain have the whole period. A chain never
# ends on a flop whose name matches avoid_end (the first stage of a
# synchronizer), since that would put a crossing on scan out.
proc scan_stitch {clock band in_ports out_ports {avoid_end {}}} {
  set flops [scan_order $clock $band [lindex $in_ports 0]]
  set ends {}
  foreach in_port $in_ports out_port $out_ports {
    set first [nearest_flop $flops $in_port]
    set flops [lsearch -all -inline -not -exact $flops $first]
    set last [nearest_flop $flops $out_port $avoid_end]
    set flops [lsearch -all -inline -not -exact $flops $last]
    lappend ends [list $first $last]
  }

  set count [llength $in_ports]
  set total [llength $flops]
  set start 0
  for {set chain 0} {$chain < $count} {incr chain} {
    set end [expr {($chain + 1) * $total / $count}]
    lassign [lindex $ends $chain] first last
    set members [concat [list $first] [lrange $flops $start [expr {$end - 1}]] [list $last]]
    set start $end
    scan_link $members [lindex $in_ports $chain] [lindex $out_ports $chain]
    puts "scan: chain [lindex $in_ports $chain] on $clock, [llength $members] flops"
  }
}

# Tile k's chains come out on the top's scan outputs 2k and 2k+1, the
# same indices as their scan inputs.
proc link_tile_chains {master} {
  set block [ord::get_db_block]
  set linked 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master} {
      continue
    }
    if {![regexp {(\d+)} [$inst getName] -> index]} {
      utl::error FLW 40 "no index in [$inst getName]"
    }
    foreach chain {0 1} {
      set iterm [$inst findITerm "scan_out\[$chain\]"]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "tile_${index}_scan_out_$chain"]
        $iterm connect $net
      }
      drive_port "scan_out\[[expr {2 * $index + $chain}]\]" $net
      incr linked
    }
  }
  if {$linked != 16} {
    utl::error FLW 41 "$linked tile chains linked, 16 expected"
  }
  puts "scan: $linked tile chains linked to the top's scan outputs"
}

# ----------------------------------------------------------------------------
# Chain order by clock leaf
# ----------------------------------------------------------------------------

# The driver of a net, as an instance terminal or a port
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# The flops of one chain, from its scan input to its scan output. A link
# may pass the buffers and inverter pairs that placement repair put on a
# shared net.
proc chain_members {out_port} {
  set block [ord::get_db_block]
  set port_buffer [[net_driver [[$block findBTerm $out_port] getNet]] getInst]
  set driver [net_driver [[$port_buffer findITerm A] getNet]]
  set members {}
  set inverted 0
  while {$driver ne ""} {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      if {$inverted} {
        utl::error FLW 12 "scan chain of $out_port inverts between [$inst getName] and its successor"
      }
      set members [linsert $members 0 $inst]
      set driver [net_driver [[$inst findITerm SI] getNet]]
    } elseif {[regexp {^(BUF|HB|INV)} $master]} {
      if {[string match INV* $master]} {
        set inverted [expr {!$inverted}]
      }
      set driver [net_driver [[$inst findITerm A] getNet]]
    } else {
      utl::error FLW 11 "scan chain of $out_port passes [$inst getName] ($master)"
    }
  }
  return $members
}

# Centre of an instance in database units
proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Greedy tour over items of {x y payload}, from the point x y
proc nearest_tour {items x y} {
  set tour {}
  while {[llength $items] > 0} {
    set best 0
    set best_distance -1
    set index 0
    foreach item $items {
      set distance [expr {abs([lindex $item 0] - $x) + abs([lindex $item 1] - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set item [lindex $items $best]
    set items [lreplace $items $best $best]
    lassign $item x y
    lappend tour $item
  }
  return $tour
}

# After the tree, each chain keeps its flops and both ends, and visits its
# inner flops one clock leaf at a time, on a nearest-neighbour tour of the
# leaves and of the flops inside each. A link inside a leaf sees no skew,
# so it needs no hold buffer: in location order alone about one link in
# six missed hold at the fast corner. Each flop keeps the net that fed its
# old successor's scan input, buffers that placement repair put on it
# included, so that no functional net takes a new load.
proc scan_order_by_leaf {out_ports} {
  set moved 0
  set links 0
  set split 0
  foreach out_port $out_ports {
    set members [chain_members $out_port]
    set taps [dict create]
    set place [dict create]
    set index 0
    foreach previous [lrange $members 0 end-1] next [lrange $members 1 end] {
      dict set taps [$previous getName] [[$next findITerm SI] getNet]
      dict set place [$previous getName] $index
      incr index
    }
    dict set place [[lindex $members end] getName] $index

    set groups [dict create]
    foreach inst [lrange $members 1 end-1] {
      lassign [inst_centre $inst] x y
      dict lappend groups [[[$inst findITerm CLK] getNet] getName] [list $x $y $inst]
    }
    set leaves {}
    dict for {leaf items} $groups {
      set sum_x 0
      set sum_y 0
      foreach item $items {
        incr sum_x [lindex $item 0]
        incr sum_y [lindex $item 1]
      }
      lappend leaves [list [expr {$sum_x / [llength $items]}] [expr {$sum_y / [llength $items]}] $items]
    }
    lassign [inst_centre [lindex $members 0]] x y
    set order [list [lindex $members 0]]
    foreach leaf [nearest_tour $leaves $x $y] {
      foreach item [nearest_tour [lindex $leaf 2] $x $y] {
        lappend order [lindex $item 2]
        lassign $item x y
      }
    }
    lappend order [lindex $members end]

    foreach inst [lrange $order 1 end] {
      [$inst findITerm SI] disconnect
    }
    set previous [lindex $order 0]
    foreach inst [lrange $order 1 end] {
      set tap [dict get $taps [$previous getName]]
      [$inst findITerm SI] connect $tap
      if {[dict get $place [$inst getName]] != [dict get $place [$previous getName]] + 1} {
        incr moved
      }
      if {[[[$previous findITerm CLK] getNet] getName] ne [[[$inst findITerm CLK] getNet] getName]} {
        incr split
      }
      incr links
      set previous $inst
    }
    puts "scan: chain $out_port, [llength $members] flops on [dict size $groups] clock leaves"
  }
  puts "scan: $moved of $links links moved, $split links join two clock leaves"
}
