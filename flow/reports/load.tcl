# ============================================================================
# load.tcl : one level at one corner and mode
# ============================================================================

source $::env(FLOW_DIR)/common.tcl

proc list_from_env {name} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return {}
}

set corner [list_from_env REPORT_CORNER]
set data   [open $::env(REPORT_DATA) w]

# One tab-separated row of the session's figures
proc emit {args} {
  puts $::data [join $args \t]
}

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

proc load_libraries {} {
  global corner sram_lib
  set block_libs [list_from_env REPORT_BLOCK_LIBS]
  read_libraries $corner $block_libs
  emit read liberty "[llength [liberty_files $corner]] cell libraries at $corner"
  emit read liberty $sram_lib
  foreach file $block_libs {
    emit read liberty $file
  }
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# REPORT_SPEF holds pairs of instance path and file, with an empty path for
# the top. With no file, wires are estimated from the placement.
proc load_parasitics {} {
  set pairs [list_from_env REPORT_SPEF]
  if {[llength $pairs] == 0} {
    set_parasitics_model
    estimate_parasitics -placement
    return
  }
  foreach {path file} $pairs {
    if {$path eq ""} {
      read_spef $file
    } else {
      read_spef -path $path $file
    }
  }
}

proc note_parasitics {} {
  set pairs [list_from_env REPORT_SPEF]
  if {[llength $pairs] == 0} {
    emit read parasitics "estimated from the placement"
    return
  }
  foreach {path file} $pairs {
    if {$path eq ""} {
      emit read spef $file
    } else {
      emit read spef "$file at $path"
    }
  }
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# Warning and error lines of a stretch of the log
proc log_faults {log} {
  set lines {}
  foreach line [split $log \n] {
    if {[regexp {\[(WARNING|ERROR) [A-Z]+-[0-9]+\]} $line]} {
      lappend lines $line
    }
  }
  return $lines
}

# The SDC is read twice. Read as before the clock tree, it times nothing,
# so any warning is a line that matched nothing or failed, and stops the
# session. Read again as after the tree, its port budgets count from the
# mean clock arrival, or from the reference registers given as pairs of
# clock and pin, and the warnings of the timing it asks for go to the
# report.
proc load_constraints {{references {}}} {
  set sdc $::env(REPORT_SDC)
  set ::clock_tree_built 0
  utl::teeStringBegin
  read_sdc $sdc
  set faults [log_faults [utl::teeStringEnd]]
  if {[llength $faults] > 0} {
    error "constraints $sdc: [join $faults {; }]"
  }

  # Set only for the second read, because a port delay with a reference
  # pin must never be replaced.
  foreach {clock pin} $references {
    set ::port_reference($clock) $pin
  }
  set ::clock_tree_built 1
  utl::teeStringBegin
  read_sdc $sdc
  foreach line [log_faults [utl::teeStringEnd]] {
    emit note $line
  }
  set_propagated_clock [all_clocks]
  emit read sdc $sdc
}

# {clock pin} of the reference pins that the port delays took, read back
# from the constraints as applied
proc applied_references {} {
  set file [file join [file dirname $::env(REPORT_DATA)] [file rootname [file tail $::env(REPORT_DATA)]].sdc]
  write_sdc -no_timestamp $file
  set handle [open $file]
  set text [read $handle]
  close $handle
  set found [dict create]
  foreach {-> clock pin} [regexp -all -inline -line \
      {^set_(?:input|output)_delay .*-clock \[get_clocks \{([^\}]+)\}\].* -reference_pin \[get_pins \{([^\}]+)\}\]} $text] {
    dict set found $clock $pin 1
  }
  set references {}
  dict for {clock pins} $found {
    if {[dict size $pins] != 1} {
      error "port delays of $clock take [dict size $pins] reference pins: [dict keys $pins]"
    }
    lappend references $clock [lindex [dict keys $pins] 0]
  }
  return $references
}

# The design from its database: libraries, parasitics, constraints, and
# the parasitics again, because the arrivals that the SDC asks for keep
# each net's model from before its set_load.
proc load_level {} {
  load_libraries
  set database $::env(REPORT_DB)
  read_db $database
  emit read database $database
  load_parasitics
  load_constraints
  load_parasitics
  note_parasitics
  emit read corner $::corner
}

# ----------------------------------------------------------------------------
# Registers and clocks
# ----------------------------------------------------------------------------

# Macros, memories and clock gates are no sinks of the tree.
proc is_sink {pin} {
  set inst [get_property $pin instance]
  if {[get_property $inst is_macro] || [get_property $inst is_memory] ||
      [get_property $inst is_clock_gate] || [get_property $inst is_hierarchical]} {
    return 0
  }
  return 1
}

# Clock arrival midway between early and late, so that the early and late
# derates cancel
proc clock_arrival {pin} {
  expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}
}

proc real_clocks {} {
  set clocks {}
  foreach clock [all_clocks] {
    if {![get_property $clock is_virtual]} {
      lappend clocks $clock
    }
  }
  return $clocks
}

# Rows: register CLOCK PIN ARRIVAL, for every rising-edge register
proc emit_register_arrivals {} {
  foreach clock [real_clocks] {
    set name [get_name $clock]
    emit clock $name [get_property $clock period]
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
      if {[is_sink $pin]} {
        emit register $name [get_full_name $pin] [format %.2f [clock_arrival $pin]]
      }
    }
  }
}
