# ============================================================================
# vt_share.tcl : standard cells of a level by threshold voltage
# ============================================================================

source [file join [file dirname [info script]] load.tcl]

set database $::env(REPORT_DB)
read_db $database
emit read database $database

# ----------------------------------------------------------------------------
# Cells by threshold voltage
# ----------------------------------------------------------------------------

# Fill, taps and decaps are left out of the count, and so are the hardened
# blocks and SRAMs.
set counts [dict create R 0 L 0 SL 0]
set left_out [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    dict incr left_out $name
    continue
  }
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $name] ||
      [$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL} ||
      [string match ENDCAP* [$master getType]]} {
    dict incr left_out $name
    continue
  }
  if {![regexp {_ASAP7_75t_(R|L|SL)$} $name -> vt]} {
    error "[$inst getName] ($name) has no threshold voltage in its name"
  }
  dict incr counts $vt
}

dict for {vt count} $counts {
  emit cells $vt $count
}
dict for {name count} $left_out {
  emit left_out $name $count
}
close $data
