# ============================================================================
# gates.tcl : layout gates against damaged copies of a final layout
# ============================================================================

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/$level/setup.tcl

read_level_libraries {SS FF}
load_stage final
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
set_parasitics_model
read_spef $results/final.spef

set failures 0
set scratch [file normalize $::env(SCRATCH)]
file mkdir $scratch

# A gate must pass on the layout as built and fail on each damage
proc expect {outcome what script} {
  set failed [catch {uplevel #0 $script} message]
  set seen [expr {$failed ? "fails" : "passes"}]
  if {$seen eq $outcome} {
    puts "gate test: $what $seen, as expected"
  } else {
    puts "gate test: $what $seen, expected to [dict get {passes pass fails fail} $outcome]: $message"
    incr ::failures
  }
}

proc open_items {rows} {
  set file $::scratch/pending
  set handle [open $file w]
  puts $handle "# open items of the gate test"
  foreach row $rows {
    puts $handle $row
  }
  close $handle
  set ::open_items_file $file
}

# Layout as built
set kept_items $::open_items_file
open_items {}
expect passes "slack on the final layout" {check_slack test}
run_hook post_final
expect passes "wiring of the final layout" {check_routed_nets}
set ::markers_left 0
expect passes "no router markers" {check_router_markers test}

# Slack: a setup and a hold uncertainty beyond the margins
set_clock_uncertainty -setup 300 [all_clocks]
expect fails "setup slack with 300 ps more uncertainty" {check_slack test}
open_items [list "$level:slack   negative slack taken as open" ]
expect passes "the same with the level's slack row" {check_slack test}
open_items [list "other_level:slack   another level's row" "$level:routing   another check's row"]
expect fails "the same with rows of another level and check" {check_slack test}
open_items {}
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 200 [all_clocks]
expect fails "hold slack with 200 ps more uncertainty" {check_slack test}
set_clock_uncertainty -hold 0 [all_clocks]
read_constraints $::env(SDC)

# Incomplete route: a placed cell moves off its wires and onto its
# neighbour, where the marker repair can't mend the shorts
set block [ord::get_db_block]
set insts [$block getInsts]
for {set index [expr {[llength $insts] / 2}]} {$index < [llength $insts]} {incr index} {
  set inst [lindex $insts $index]
  set master [$inst getMaster]
  if {![$master isBlock] && ![string match TAPCELL* [$master getName]] &&
      ![string match FILLER* [$master getName]] && ![string match DECAP* [$master getName]] &&
      [llength [$inst getITerms]] > 4} {
    break
  }
}
lassign [$inst getLocation] x y
$inst setLocation [expr {$x + [$master getWidth] / 2}] $y
puts "gate test: [$inst getName] ([$master getName]) moved half its width"
run_hook post_final
expect fails "a cell moved off its wires" {check_routed_nets}

# Router markers: the marker repair on the damaged wires
run_hook post_eco
expect fails "markers left on the damaged wires" {check_router_markers test}
unset ::markers_left
expect fails "no marker count" {check_router_markers test}

# Unrouted net: one signal net loses its wire
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] >= 2 && [$net getWire] ne "NULL"} {
    break
  }
}
puts "gate test: wire of [$net getName] taken out"
odb::dbWire_destroy [$net getWire]
expect fails "a net with no wire" {check_routed_nets}

set ::open_items_file $kept_items
if {$failures} {
  utl::error FLW 70 "$failures gate tests failed"
}
puts "gate test: every gate behaved as expected"
