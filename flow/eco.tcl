# ============================================================================
# eco.tcl : hold repair of the test mode on the routed design
# ============================================================================

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/$level/setup.tcl

# The stages before time the functional mode alone. In shift mode the
# resets are clocked inputs with no hold exception, and their paths into
# the reset synchronizers' clear pins missed hold on the first routed top
# by up to 60 ps. A general hold repair here buffered the port net that
# the functional reset paths share and broke their bound, so the clear
# pins that miss get a buffer chain of their own, and only those nets are
# routed again.
read_level_libraries {SS FF}
load_stage route
set ::clock_tree_built 1
read_constraints $::env(SHIFT_SDC)
set_propagated_clock [all_clocks]
set_parasitics_model
set_dont_use $dont_use_cells
set_layers

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/eco_shift.spef
read_spef $results/eco_shift.spef
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/eco_before.hold.rpt
puts "eco: shift hold before [format %.1f [worst_slack -min]] ps"

# Clear pins that miss hold, grouped by the net that drives them
proc clear_pin_misses {} {
  set misses [dict create]
  foreach end [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max $::eco_hold_margin] {
    set pin [get_full_name [$end endpoint]]
    if {[string match */RESETN $pin]} {
      dict set misses $pin [expr {[$end slack] * 1e12}]
    }
  }
  return $misses
}

# Sign-off read these pins 13 ps worse at FF than the flow did on the
# closure round's top (reference register and extraction), so the margin
# covers that.
set eco_hold_margin 20
set eco_buffer BUFx2_ASAP7_75t_R
set eco_rounds 6
global_route -start_incremental
for {set round 0} {$round < $eco_rounds} {incr round} {
  set misses [clear_pin_misses]
  if {[dict size $misses] == 0} {
    break
  }
  puts "eco: round $round, [dict size $misses] clear pins miss hold, worst [format %.1f [tcl::mathfunc::min {*}[dict values $misses]]] ps"
  set groups [dict create]
  foreach pin [dict keys $misses] {
    dict lappend groups [get_full_name [get_nets -of_objects [get_pins $pin]]] $pin
  }
  set index 0
  dict for {net pins} $groups {
    insert_buffer -buffer_cell $eco_buffer -load_pins [get_pins $pins] \
      -buffer_name eco_hold_${round}_$index -net_name eco_hold_${round}_$index
    incr index
  }
  detailed_placement
  estimate_parasitics -placement
}
detailed_placement
global_route -end_incremental
detailed_route -output_drc $reports/eco.drc.rpt -droute_end_iter $route_end_iter -verbose 1
run_hook post_eco
check_router_markers eco

save_stage eco

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/eco_shift.spef
read_spef $results/eco_shift.spef
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/eco_after.hold.rpt
puts "eco: shift hold after [format %.1f [worst_slack -min]] ps"
check_slack eco
