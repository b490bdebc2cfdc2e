# ============================================================================
# utilization.tcl : placed standard-cell area over core area
# ============================================================================

source [file join [file dirname [info script]] load.tcl]

set database $::env(REPORT_DB)
read_db $database
emit read database $database

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# ----------------------------------------------------------------------------
# Areas
# ----------------------------------------------------------------------------

# Standard cells without fill, taps and decaps, as at the floorplan. Macro
# area inside the core is taken off the core.
set cells 0
set cell_area 0.0
set macro_area 0.0
set left_out 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set status [$inst getPlacementStatus]
  if {$status eq "NONE" || $status eq "UNPLACED"} {
    error "[$inst getName] is not placed"
  }
  if {[$master isBlock]} {
    set box [$inst getBBox]
    set width [expr {min([$box xMax], [$core xMax]) - max([$box xMin], [$core xMin])}]
    set height [expr {min([$box yMax], [$core yMax]) - max([$box yMin], [$core yMin])}]
    if {$width > 0 && $height > 0} {
      set macro_area [expr {$macro_area + double($width) * $height / $dbu / $dbu}]
    }
    continue
  }
  if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]] ||
      [$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}} {
    incr left_out
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

emit core [format %.3f [expr {double([$core dx]) / $dbu}]] [format %.3f [expr {double([$core dy]) / $dbu}]]
emit core_area [format %.2f [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]]
emit macro_area [format %.2f $macro_area]
emit cell_area [format %.2f $cell_area]
emit cells $cells
emit left_out $left_out
close $data
