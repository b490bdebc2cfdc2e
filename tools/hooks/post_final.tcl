# ============================================================================
# post_final.tcl : wiring check of the final database (laypnr)
# ============================================================================

# check_wiring counts opens, dead ends, rings and joints by metal alone
set wiring_faults [check_wiring]
puts "post_final: $wiring_faults wiring faults"
