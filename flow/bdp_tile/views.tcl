# ============================================================================
# views.tcl : tile abstract and timing view of one corner
# ============================================================================

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/bdp_tile/setup.tcl

set corner $::env(CORNER)
set views  $::env(VIEWS)
file mkdir $views

read_libraries $corner
load_stage final

# The views' SDC leaves out the port driver, which write_timing_model
# would otherwise fold into every arc.
set ::clock_tree_built 1
read_constraints $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $results/final.spef

write_timing_model -library_name bdp_tile_$corner $views/bdp_tile_$corner.lib

# The abstract is written once, with the slow corner's view
if {$corner eq "SS"} {
  # Every layer in use is blocked whole, except the M6 bands that the tile's
  # routing left free for the top.
  write_abstract_lef -bloat_occupied_layers $views/bdp_tile.lef

  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set die [[ord::get_db_block] getDieArea]
  set width [expr {double([$die xMax]) / $dbu}]
  set rects {}
  set low 0
  foreach band [m6_bands] {
    lappend rects [format "     RECT  0 %.3f %.3f %.3f ;" [expr {double($low) / $dbu}] $width [expr {double([lindex $band 0]) / $dbu}]]
    set low [lindex $band 1]
  }
  lappend rects [format "     RECT  0 %.3f %.3f %.3f ;" [expr {double($low) / $dbu}] $width [expr {double([$die yMax]) / $dbu}]]

  set handle [open $views/bdp_tile.lef r]
  set text [read $handle]
  close $handle
  set whole [format "    LAYER M6 ;\n     RECT  0 0 %g %g ;\n" $width [expr {double([$die yMax]) / $dbu}]]
  if {[string first $whole $text] < 0} {
    utl::error FLW 6 "abstract: no whole-die M6 obstruction to cut the top's bands from"
  }
  set text [string map [list $whole "    LAYER M6 ;\n[join $rects \n]\n"] $text]
  set handle [open $views/bdp_tile.lef w]
  puts -nonewline $handle $text
  close $handle
  puts "abstract: M6 obstruction cut into [llength $rects] strips, [expr {[llength $rects] - 1}] bands free"
}
