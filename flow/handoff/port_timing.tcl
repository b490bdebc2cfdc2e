# ============================================================================
# port_timing.tcl : port figures of the top, flat or from its model
# ============================================================================

source $::env(FLOW_DIR)/common.tcl

set corner  $::env(CORNER)
set source  $::env(SOURCE)
set handoff $::env(HANDOFF)
set block   $::env(BLOCK)
set data    [open $::env(DATA) w]

proc emit {args} {
  puts $::data [join $args \t]
}

# Port declarations of the top's netlist, which the model's wrapper repeats
proc port_header {netlist} {
  set handle [open $netlist r]
  set lines {}
  while {[gets $handle line] >= 0 && ![regexp {^\s*wire } $line]} {
    lappend lines $line
  }
  close $handle
  return [join $lines \n]
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

read_libraries $corner
if {$source eq "flat"} {
  # The flat netlist with both SPEFs, timed as the model was written
  read_verilog $handoff/${level}_flat.v
  link_design $level
  set ::clock_tree_built 1
  read_constraints $::env(VIEW_SDC)
  read_spef $handoff/${level}_$corner.spef
  foreach inst [get_cells -filter "ref_name == $block" *] {
    read_spef -path [get_full_name $inst] $::env(BLOCK_HANDOFF)/${block}_$corner.spef
  }
} else {
  # The model as one cell in a wrapper with the top's ports. Its checks
  # hold the derates and the clock tree, and its delay arcs are nominal, so
  # the derate is set again, as the chip sets it.
  set model [expr {[info exists ::env(MODEL_LIB)] ? $::env(MODEL_LIB) : "$handoff/${level}_$corner.lib"}]
  read_liberty $model
  set header [port_header $handoff/$level.v]
  regexp {module \S+ \(([^;]*)\);} $header -> names
  set names [lmap name [split $names ,] {string trim $name}]
  set wrapper [file rootname $::env(DATA)].v
  set handle [open $wrapper w]
  puts $handle [regsub {module \S+ } $header "module ${level}_wrapper "]
  puts $handle "  $level model ([join [lmap name $names {format ".%s(%s)" $name $name}] {, }]);"
  puts $handle endmodule
  close $handle
  read_verilog $wrapper
  link_design ${level}_wrapper

  # Clocks, mode, loads and the design-wide derate of the hand-off
  # constraints, the lines that name ports alone
  set handle [open $handoff/${level}_func.sdc r]
  foreach line [split [read $handle] \n] {
    if {[regexp {^(create_clock|set_case_analysis|set_load) } $line] ||
        [regexp {^set_timing_derate -(early|late) [0-9.]+$} $line]} {
      eval $line
    }
  }
  close $handle
}
set_propagated_clock [all_clocks]
emit read $source $corner

# ----------------------------------------------------------------------------
# Port figures
# ----------------------------------------------------------------------------

# Each data port is timed against its own clock from a zero delay at the
# port, with uncertainty taken off, so that the figures are those of the
# model's arcs: setup and hold time of an input, clock to output of an
# output (late and early), and the load that a port presents.
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]

proc port_clock {name} {
  if {[string match csr_* $name] || $name in {scan_in[17] scan_out[17]}} {
    return cfg_clk
  }
  return core_clk
}

set skipped {core_clk cfg_clk core_rst_n cfg_rst_n scan_en test_mode}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in $skipped} {
    continue
  }
  set clock [get_clocks [port_clock $name]]
  if {[get_property $port direction] eq "input"} {
    set_input_delay 0 -clock $clock $port
  } else {
    set_output_delay 0 -clock $clock $port
  }
}

# The SRAM has a typical model only: a path that starts or ends on it is
# marked, so that its figure reads as an estimate.
proc on_sram {end} {
  foreach pin [list [get_property $end startpoint] [get_property $end endpoint]] {
    set inst [get_property $pin instance]
    if {$inst ne "" && [string match fakeram* [get_property $inst ref_name]]} {
      return sram
    }
  }
  return ""
}

foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in $skipped} {
    continue
  }
  set clock [get_clocks [port_clock $name]]
  set period [get_property $clock period]
  set direction [get_property $port direction]
  foreach side {max min} {
    if {$direction eq "input"} {
      set ends [find_timing_paths -from $port -to $clock -path_delay $side -group_path_count 1]
    } else {
      set ends [find_timing_paths -from $clock -to $port -path_delay $side -group_path_count 1]
    }
    if {[llength $ends] == 0} {
      emit port $name $direction $side none
      continue
    }
    set end [lindex $ends 0]
    set slack [get_property $end slack]
    if {$direction eq "input"} {
      set figure [expr {$side eq "max" ? $period - $slack : -$slack}]
    } else {
      set figure [expr {$side eq "max" ? $period - $slack : $slack}]
    }
    emit port $name $direction $side [format %.2f $figure] [on_sram $end]
  }
  if {$direction eq "input"} {
    if {$source eq "flat"} {
      with_output_to_variable text {
        report_net -digits 4 [get_nets -of_objects $port]
      }
      regexp {Total capacitance:\s*([0-9.]+)} $text -> load
    } else {
      set load [get_property [get_lib_pins */$level/$name] capacitance]
    }
    emit cap $name [format %.3f $load]
  }
}
close $data
