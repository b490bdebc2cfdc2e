# ============================================================================
# insertion.tcl : clock insertion delay to registers and macros, one corner
# ============================================================================

source [file join [file dirname [info script]] load.tcl]

load_level
emit_register_arrivals

# ----------------------------------------------------------------------------
# Macro clock pins
# ----------------------------------------------------------------------------

# Hardened blocks and SRAMs, each with its own clock pin
foreach clock [real_clocks] {
  set name [get_name $clock]
  foreach pin [all_registers -rise_clock $clock -clock_pins] {
    set inst [get_property $pin instance]
    if {![get_property $inst is_macro] && ![get_property $inst is_memory]} {
      continue
    }
    set kind block
    if {[get_property $inst is_memory]} {
      set kind memory
    }
    emit macro_pin $name [get_full_name $pin] [format %.2f [clock_arrival $pin]] $kind \
      [get_property $inst ref_name]
  }
}

# ----------------------------------------------------------------------------
# Registers on each macro's paths
# ----------------------------------------------------------------------------

# For an SRAM, the registers that drive its inputs. For a block, the
# registers that drive its inputs or take its outputs.
foreach inst [get_cells *] {
  if {![get_property $inst is_macro] && ![get_property $inst is_memory]} {
    continue
  }
  set inputs {}
  set outputs {}
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin is_clock]} {
      continue
    }
    switch [get_property $pin direction] {
      input  { lappend inputs $pin }
      output { lappend outputs $pin }
    }
  }
  set found {}
  if {[llength $inputs]} {
    foreach pin [get_fanin -to $inputs -flat -startpoints_only] {
      if {[get_property $pin is_register_clock] && [is_sink $pin]} {
        dict set found [get_full_name $pin] input
      }
    }
  }
  if {[llength $outputs] && ![get_property $inst is_memory]} {
    foreach pin [get_fanout -from $outputs -flat -endpoints_only] {
      if {[get_property $pin is_port]} {
        continue
      }
      set register [get_property $pin instance]
      if {[get_property $register is_sequential] && [is_sink $pin]} {
        foreach clock_pin [get_pins -of_objects $register] {
          if {[get_property $clock_pin is_register_clock]} {
            dict set found [get_full_name $clock_pin] output
          }
        }
      }
    }
  }
  dict for {pin side} $found {
    emit macro_register [get_full_name $inst] $side $pin
  }
}
close $data
