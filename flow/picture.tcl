# ============================================================================
# picture.tcl : layout picture of a placed level, coloured by module
# ============================================================================

set platform $::env(FLOW_HOME)/platforms/asap7
set level    $::env(LEVEL)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
if {$level eq "shiraz_bdp"} {
  read_lef $::env(TILE_VIEWS)/bdp_tile.lef
}
read_def $::env(RESULTS)/placed.def

# Module colours
#   tile  u_memif blue, u_seq red, g_lane green, u_acc magenta, u_normrot teal,
#         u_sqnorm purple, u_wb crimson, g_colbuf light green, g_refbuf olive
#   top   u_bank_port blue, u_chan_feeder red, u_wgt_gather green,
#         u_job_dispatch purple, u_csr_regs magenta, u_csr_port teal,
#         reset synchronizers pink
set colours(bdp_tile) {
  u_memif M1  u_seq M2  g_lane M3  u_acc Pad  u_normrot M6
  u_sqnorm M8  u_wb M5  g_colbuf M4  g_refbuf M9
}
set colours(shiraz_bdp) {
  u_bank_port M1  u_chan_feeder M2  u_wgt_gather M3  u_job_dispatch M8
  u_csr_regs Pad  u_csr_port M6  u_core_reset_sync M7  u_cfg_reset_sync M7
}

# Without a GUI the viewer draws every layer in its own colour and cannot
# highlight. This session's copy of the layout therefore loses its supply
# wires and pins, and each standard cell of a named module is replaced by
# a shape of its module's layer. Macros stay as they are.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    foreach wire [$net getSWires] {
      odb::dbSWire_destroy $wire
    }
    foreach bterm [$net getBTerms] {
      foreach pin [$bterm getBPins] {
        odb::dbBPin_destroy $pin
      }
    }
  }
}

# Picture width in pixels, and the least size of a shape in pixels, below
# which the zoomed-out viewer leaves it out.
set scale(bdp_tile)   {600 3}
set scale(shiraz_bdp) {1000 5}
lassign $scale($level) pixels least
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set resolution [expr {double([$die dx]) / $dbu / $pixels}]
set pixel [expr {int(ceil($least * $resolution * $dbu))}]

set net [odb::dbNet_create $block module_map]
$net setSpecial
set wire [odb::dbSWire_create $net ROUTED]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  foreach {prefix layer} $colours($level) {
    if {[string match ${prefix}* $name]} {
      set box [$inst getBBox]
      odb::dbSBox_create $wire [$tech findLayer $layer] [$box xMin] [$box yMin] \
        [expr {max([$box xMax], [$box xMin] + $pixel)}] [expr {max([$box yMax], [$box yMin] + $pixel)}] STRIPE
      break
    }
  }
  odb::dbInst_destroy $inst
}

save_image -resolution $resolution $::env(IMAGE)
