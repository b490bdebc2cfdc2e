# ============================================================================
# port_reference.tcl : reference registers of the port budgets
# ============================================================================

source [file join [file dirname [info script]] load.tcl]

load_level

foreach {clock pin} [applied_references] {
  emit reference $clock $pin [format %.2f [clock_arrival [get_pins $pin]]] \
    [format %.2f [mean_clock_arrival $clock]]
}
close $data
