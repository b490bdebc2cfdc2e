# ============================================================================
# clock_slew.tcl : clock tree slew of one corner and mode
# ============================================================================

source [file join [file dirname [info script]] load.tcl]

# ----------------------------------------------------------------------------
# Slew limits of the SDC
# ----------------------------------------------------------------------------

# Each set_max_transition is noted once as it is read, with -clock_path
# and the clocks it names, and then passed on. The SDC is read twice.
rename ::set_max_transition ::report_set_max_transition
proc ::set_max_transition {args} {
  set clock_path [expr {"-clock_path" in $args}]
  set words [lsearch -all -inline -not -regexp $args {^-}]
  set value [lindex $words 0]
  set objects {}
  foreach object [lindex $words 1] {
    if {[regexp {_p_Clock$} $object]} {
      lappend objects [get_name $object]
    } else {
      lappend objects design
    }
  }
  set limit [list $value $clock_path [lsort -unique $objects]]
  if {$limit ni $::slew_limits} {
    lappend ::slew_limits $limit
  }
  uplevel 1 [list ::report_set_max_transition {*}$args]
}
set slew_limits {}

load_level

foreach limit $slew_limits {
  lassign $limit value clock_path objects
  emit slew_limit $value $clock_path [join $objects ,]
}

# ----------------------------------------------------------------------------
# Tree pins
# ----------------------------------------------------------------------------

# Every pin that the clock reaches from its source, up to and including
# the clock pins of registers and macros. Slew is the worse of rise and
# fall, late.
foreach clock [real_clocks] {
  set name [get_name $clock]
  emit clock $name [get_property $clock period]
  foreach pin [get_fanout -from [get_property $clock sources] -flat] {
    if {[get_property $pin is_port]} {
      set kind port
    } elseif {[get_property $pin is_register_clock]} {
      set kind clock_pin
    } else {
      set kind tree
    }
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    emit tree_pin $name [get_full_name $pin] [format %.2f $slew] $kind
  }
}
close $data
