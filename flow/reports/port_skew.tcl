# ============================================================================
# port_skew.tcl : clock arrival at the port registers, one corner
# ============================================================================

source [file join [file dirname [info script]] load.tcl]

load_level
emit_register_arrivals

set clock_ports {}
foreach clock [real_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

# ----------------------------------------------------------------------------
# Registers behind the inputs
# ----------------------------------------------------------------------------

# Each register that ends a timed path from a signal input, so a port that
# reaches logic before its register brings every register behind that
# logic. Delay limits (set_max_delay) are no register paths.
set inputs {}
foreach port [all_inputs] {
  if {[get_property $port direction] eq "input" && [get_full_name $port] ni $clock_ports} {
    lappend inputs $port
  }
}
set ends [find_timing_paths -from $inputs -path_delay max -group_path_count 1000000 \
  -endpoint_path_count 1 -unique_paths_to_endpoint]
foreach end $ends {
  if {[$end is_path_delay] || !([$end is_check] || [$end is_latch_check])} {
    continue
  }
  set pin [get_property $end endpoint_clock_pin]
  if {[is_sink $pin]} {
    emit port_register [get_full_name [get_property $end startpoint]] input [get_full_name $pin]
  }
}

# ----------------------------------------------------------------------------
# Registers ahead of the outputs
# ----------------------------------------------------------------------------

# Every register in the fan-in of an output that has an output delay
set outputs {}
foreach end [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 1000000 \
  -endpoint_path_count 1 -unique_paths_to_endpoint] {
  if {[$end is_output_delay]} {
    lappend outputs [get_property $end endpoint]
  }
}
foreach port $outputs {
  foreach pin [get_fanin -to $port -flat -startpoints_only] {
    if {[get_property $pin is_register_clock] && [is_sink $pin]} {
      emit port_register [get_full_name $port] output [get_full_name $pin]
    }
  }
}
close $data
