# ============================================================================
# flat_timing.tcl : top and tiles timed flat, one corner and mode
# ============================================================================

source [file join [file dirname [info script]] load.tcl]

set top        $::env(REPORT_TOP)
set block      $::env(REPORT_BLOCK)
set block_spef $::env(REPORT_BLOCK_SPEF)

# ----------------------------------------------------------------------------
# Exceptions of the SDC
# ----------------------------------------------------------------------------

# Each exception is noted once as it is read, with the names of its
# objects, and then passed on. The SDC is read twice.
proc object_names {words} {
  set names {}
  foreach word $words {
    if {[regexp {^_[0-9a-f]+_p_(Clock|Pin|Port|Instance|Net|LibertyCell|LibertyPort)$} $word -> kind]} {
      if {$kind eq "Clock" || [string match Liberty* $kind]} {
        lappend names [get_name $word]
      } else {
        lappend names [get_full_name $word]
      }
    } else {
      lappend names $word
    }
  }
  return $names
}

set exceptions {}
foreach command {set_false_path set_multicycle_path set_max_delay set_min_delay
                 set_disable_timing set_clock_groups} {
  rename ::$command ::report_$command
  proc ::$command {args} [format {
    set words {}
    foreach arg $args {
      lappend words [join [object_names $arg] " "]
    }
    set entry [list %1$s [join $words " "]]
    if {$entry ni $::exceptions} {
      lappend ::exceptions $entry
    }
    uplevel 1 [list ::report_%1$s {*}$args]
  } $command]
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

load_libraries
foreach file $::env(REPORT_NETLISTS) {
  read_verilog $file
  emit read netlist $file
}
link_design $top

set blocks {}
foreach inst [get_cells *] {
  if {[get_property $inst ref_name] eq $block} {
    lappend blocks [get_full_name $inst]
  }
}
if {[llength $blocks] == 0} {
  error "no instance of $block in $top"
}

# The top's parasitics, then the block's own for each copy
set ::env(REPORT_SPEF) [list {} $::env(REPORT_TOP_SPEF)]
foreach inst $blocks {
  lappend ::env(REPORT_SPEF) $inst $block_spef
}

# Port budgets count from the registers that the top takes when timed
# alone, not from the mean of every register here, most of them in the
# blocks.
set references [list_from_env REPORT_PORT_REFERENCE]
if {[llength $references] == 0} {
  error "no reference registers for the port budgets"
}

load_parasitics
load_constraints $references
load_parasitics
note_parasitics
emit read corner $corner

foreach clock [real_clocks] {
  emit clock [get_name $clock] [get_property $clock period]
}

# ----------------------------------------------------------------------------
# Port reference
# ----------------------------------------------------------------------------

proc in_block {name} {
  foreach inst $::blocks {
    if {[string match $inst/* $name]} {
      return 1
    }
  }
  return 0
}

foreach {clock pin} [applied_references] {
  set top_arrivals {}
  set all_arrivals {}
  foreach register [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    if {![is_sink $register]} {
      continue
    }
    set arrival [clock_arrival $register]
    lappend all_arrivals $arrival
    if {![in_block [get_full_name $register]]} {
      lappend top_arrivals $arrival
    }
  }
  set reference [get_pins $pin]
  emit reference $clock $pin [format %.2f [clock_arrival $reference]] \
    [format %.2f [get_property $reference arrival_min_rise]] [format %.2f [get_property $reference arrival_max_rise]] \
    [llength $top_arrivals] [format %.2f [expr {[tcl::mathop::+ {*}$top_arrivals] / [llength $top_arrivals]}]] \
    [llength $all_arrivals] [format %.2f [expr {[tcl::mathop::+ {*}$all_arrivals] / [llength $all_arrivals]}]]
}

foreach exception $exceptions {
  emit exception {*}$exception
}

# ----------------------------------------------------------------------------
# Worst slack
# ----------------------------------------------------------------------------

emit worst setup [format %.2f [worst_slack -max]] [format %.2f [total_negative_slack -max]]
emit worst hold [format %.2f [worst_slack -min]] [format %.2f [total_negative_slack -min]]

set paths $::env(REPORT_PATHS)
foreach {side delay} {setup max hold min} {
  foreach end [find_timing_paths -path_delay $delay -group_path_count 10 -endpoint_path_count 1 -sort_by_slack] {
    emit worst_path $side [format %.2f [get_property $end slack]] \
      [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]
  }
  report_checks -path_delay $delay -group_path_count 5 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew cap fanout} -digits 1 >> $paths
}

# ----------------------------------------------------------------------------
# Paths across a block boundary
# ----------------------------------------------------------------------------

set boundary {}
foreach inst $blocks {
  foreach pin [get_pins $inst/*] {
    if {![get_property $pin is_clock]} {
      lappend boundary $pin
    }
  }
}

foreach {side delay} {setup max hold min} {
  foreach end [find_timing_paths -through $boundary -path_delay $delay -group_path_count 10 \
                 -endpoint_path_count 1 -sort_by_slack] {
    emit boundary $side [format %.2f [get_property $end slack]] \
      [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]
  }
  report_checks -through $boundary -path_delay $delay -group_path_count 5 -endpoint_path_count 1 \
    -sort_by_slack -fields {slew cap fanout} -digits 1 >> $paths
}

# ----------------------------------------------------------------------------
# Scan outputs
# ----------------------------------------------------------------------------

# Worst setup path to each scan output: the launching register's late
# clock arrival, the reference's early arrival and the common part of
# their trees, and the delay from the clock pin to the port.
proc clock_pin_of {pin} {
  foreach other [get_pins -of_objects [get_property $pin instance]] {
    if {[get_property $other is_clock]} {
      return $other
    }
  }
  error "no clock pin beside [get_full_name $pin]"
}

set scan_ports [get_ports -quiet scan_out*]
if {[llength $scan_ports] == 0} {
  error "no scan output in $top"
}
foreach port [lsort -dictionary [lmap port $scan_ports {get_full_name $port}]] {
  set end [lindex [find_timing_paths -to [get_ports $port] -path_delay max] 0]
  if {$end eq ""} {
    emit scan_out $port none
    continue
  }
  set start [get_property $end startpoint]
  set launch [get_property [clock_pin_of $start] arrival_max_rise]
  set clock [get_name [get_property $end endpoint_clock]]
  set reference [get_pins $::port_reference($clock)]
  emit scan_out $port $clock [format %.2f [get_property $end slack]] [format %.2f $launch] \
    [format %.2f [get_property $reference arrival_min_rise]] [format %.2f [sta::time_sta_ui [$end check_crpr]]] \
    [format %.2f [expr {[sta::time_sta_ui [$end data_arrival_time]] - $launch}]] \
    [format %.2f [sta::time_sta_ui [$end margin]]] [get_full_name $start]
}
report_checks -to $scan_ports -path_delay max -group_path_count 1 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 >> $paths

# ----------------------------------------------------------------------------
# Accumulator loops
# ----------------------------------------------------------------------------

# A loop is one accumulator's register bank, timed from its registers to
# their own data pins (D, not the scan input) through the adder and
# saturation. Every data pin must be reached by a plain single-cycle check,
# captured one period after launch for setup and on the launch edge for
# hold, so that no exception of the SDC changes or removes any of them.
set loop_pattern {u_acc.g_acc\[*\].value_*}

# Cells of the worst path from the loop to one data pin, by threshold
# voltage, read from the path report
proc vt_mix {cells pin delay} {
  with_output_to_variable text {
    report_checks -from $cells -to $pin -path_delay $delay -group_path_count 1 -no_line_splits
  }
  set found [dict create]
  foreach line [split $text \n] {
    if {[regexp {(\S+)/[^/\s]+ \((\S+_ASAP7_75t_(R|L|SL))\)} $line -> inst cell vt]} {
      dict set found $inst $vt
    }
  }
  set mix [dict create R 0 L 0 SL 0]
  dict for {inst vt} $found {
    dict incr mix $vt
  }
  return [list [dict size $found] [dict get $mix R] [dict get $mix L] [dict get $mix SL]]
}

proc capture_edge {end} {
  sta::time_sta_ui [$end target_clk_time]
}

foreach inst $blocks {
  set loops [dict create]
  foreach cell [get_cells -quiet $inst/$loop_pattern] {
    regsub {\[[0-9]+\][^\]]*$} [get_full_name $cell] {} loop
    dict lappend loops $loop $cell
  }
  if {[dict size $loops] == 0} {
    error "no accumulator loop in $inst"
  }
  dict for {loop cells} $loops {
    set data_pins [get_pins -of_objects $cells -filter "name == D"]
    foreach {side delay} {setup max hold min} {
      set ends [find_timing_paths -from $cells -to $data_pins -path_delay $delay \
        -group_path_count [llength $data_pins] -endpoint_path_count 1 -sort_by_slack]
      if {[llength $ends] == 0} {
        emit loop $inst $loop [llength $cells] $side 0 0 none
        continue
      }

      # Ends that are no plain single-cycle check
      set odd 0
      foreach end $ends {
        set period [get_property [get_property $end endpoint_clock] period]
        set expected [expr {$side eq "setup" ? $period : 0.0}]
        if {[$end is_path_delay] || ![$end is_check] || abs([capture_edge $end] - $expected) > 0.01} {
          incr odd
        }
      }

      set worst [lindex $ends 0]
      set endpoint [get_property $worst endpoint]
      emit loop $inst $loop [llength $cells] $side [llength $data_pins] [llength $ends] $odd \
        [format %.2f [capture_edge $worst]] [format %.2f [get_property $worst slack]] \
        {*}[vt_mix $cells $endpoint $delay] [get_full_name [get_property $worst startpoint]] \
        [get_full_name $endpoint]
    }
  }
}

# Exceptions that name an object of an accumulator
foreach exception $exceptions {
  if {[string match {*u_acc.*} [lindex $exception 1]]} {
    emit loop_exception {*}$exception
  }
}
close $data
