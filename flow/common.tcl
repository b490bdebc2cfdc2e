# ============================================================================
# common.tcl : kit setup and shared layout procedures
# ============================================================================

# ----------------------------------------------------------------------------
# Run settings
# ----------------------------------------------------------------------------

set level    $::env(LEVEL)
set results  $::env(RESULTS)
set reports  $results/reports
file mkdir $reports

set_thread_count $::env(THREADS)

# ----------------------------------------------------------------------------
# Kit
# ----------------------------------------------------------------------------

set platform  $::env(FLOW_HOME)/platforms/asap7
set lib_dir   $platform/lib/NLDM
set tech_lef  $platform/lef/asap7_tech_1x_201209.lef
set sram_lef  $platform/lef/fakeram_256x128.lef
set sram_lib  $lib_dir/fakeram_256x128.lib
set site      asap7sc7p5t
set row_pitch 0.270
set site_step 0.054
set tap_cell  TAPCELL_ASAP7_75t_R
set vt_tags   {R L SL}

set cell_lefs {}
foreach vt $vt_tags {
  lappend cell_lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# Cells that neither repair nor synthesis may pick
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

proc liberty_files {corner} {
  global lib_dir
  set files {}
  foreach vt {RVT LVT SLVT} {
    lappend files $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    lappend files $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    lappend files $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    lappend files $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
    lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  return $files
}

# Liberty of the corner, with the SRAM and any hardened block. The SRAM
# has a typical view only, so it is read at every corner.
proc read_libraries {corner {block_libs {}}} {
  global sram_lib
  foreach file [liberty_files $corner] {
    read_liberty $file
  }
  read_liberty $sram_lib
  foreach file $block_libs {
    read_liberty $file
  }
}

proc read_physical {{block_lefs {}}} {
  global tech_lef cell_lefs sram_lef
  read_lef $tech_lef
  foreach file $cell_lefs {
    read_lef $file
  }
  read_lef $sram_lef
  foreach file $block_lefs {
    read_lef $file
  }
}

# ----------------------------------------------------------------------------
# Constraints and parasitics
# ----------------------------------------------------------------------------

# Every warning while the SDC is read is a line that matched nothing or
# did nothing, and stops the run.
proc read_constraints {sdc} {
  utl::teeStringBegin
  read_sdc $sdc
  set log [utl::teeStringEnd]
  set faults [regexp -all -inline -line {^.*\[(?:WARNING|ERROR) [A-Z]+-[0-9]+\].*$} $log]

  # Timing the SDC's own queries can bring up library notes on arcs that
  # a corner's Liberty lacks, or on a block's pins that the top ties;
  # those are no faults of the SDC.
  set faults [lsearch -all -inline -not -regexp $faults {STA-(1122|1140|3793)}]
  if {[llength $faults] > 0} {
    puts [join [lrange $faults 0 9] \n]
    utl::error FLW 1 "constraints $sdc: [llength $faults] lines match nothing or fail"
  }
}

# Case analysis holds scan_en and test_mode at 0 in func, and the repair
# sees no slew on a constant net, so it left their fanout as global
# placement built it. Their design rules are repaired with both ports
# free, which gives each a buffer tree within the slew, load and fanout
# limits. Timing repair, which sees the trees as constant again, would
# take their buffers out, so the trees are kept.
proc repair_design_test_ports_free {} {
  set test_ports [get_ports {scan_en test_mode}]
  foreach port $test_ports {
    keep_buffer_tree [get_nets -of_objects $port] 0
  }
  unset_case_analysis $test_ports
  repair_design -slew_margin 10
  set_case_analysis 0 $test_ports
  foreach port $test_ports {
    keep_buffer_tree [get_nets -of_objects $port]
  }
}

# With keep 0 the tree is released for a repair that rebuilds it.
proc keep_buffer_tree {root {keep 1}} {
  set kept 0
  set pending [list $root]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      set master [get_property $cell ref_name]
      if {![string match BUF* $master] && ![string match INV* $master]} {
        continue
      }
      if {$keep} {
        set_dont_touch $cell
      } else {
        unset_dont_touch $cell
      }
      incr kept
      foreach out [get_pins -quiet -of_objects $cell -filter "direction == output"] {
        lappend pending [get_nets -of_objects $out]
      }
    }
  }
  puts "[expr {$keep ? {kept} : {released}}] $kept buffers of the tree of [get_full_name $root]"
}

proc set_parasitics_model {} {
  global platform
  source $platform/setRC.tcl
}

# ----------------------------------------------------------------------------
# Stage databases
# ----------------------------------------------------------------------------

proc save_stage {stage} {
  global results
  write_db  $results/$stage.odb
  write_def $results/$stage.def
}

proc load_stage {stage} {
  global results
  read_db $results/$stage.odb
}

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

proc check_constraints {} {
  global reports
  with_output_to_variable text {
    check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
  }
  set handle [open $reports/check_setup.rpt w]
  puts $handle $text
  close $handle
  if {[regexp {Warning} $text]} {
    puts $text
    utl::error FLW 2 "timing setup has gaps, see $reports/check_setup.rpt"
  }
}

# Every power and ground pin of every instance must sit on a supply net.
proc check_supplies {} {
  set block [ord::get_db_block]
  set open {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$net isSpecial]} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open] > 0} {
    utl::error FLW 3 "[llength $open] supply pins open, first [lrange $open 0 4]"
  }
  foreach net {VDD VSS} {
    check_power_grid -net $net
  }
}

# Macros must be fixed, on the die, in an allowed orientation and clear
# of each other.
proc check_macros {allowed_orients} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set boxes {}
  set faults {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "$name not fixed"
    }
    if {[$inst getOrient] ni $allowed_orients} {
      lappend faults "$name in [$inst getOrient]"
    }
    if {[lindex $rect 0] < [$die xMin] || [lindex $rect 1] < [$die yMin] ||
        [lindex $rect 2] > [$die xMax] || [lindex $rect 3] > [$die yMax]} {
      lappend faults "$name off the die"
    }
    foreach {other other_rect} $boxes {
      if {[lindex $rect 0] < [lindex $other_rect 2] && [lindex $other_rect 0] < [lindex $rect 2] &&
          [lindex $rect 1] < [lindex $other_rect 3] && [lindex $other_rect 1] < [lindex $rect 3]} {
        lappend faults "$name overlaps $other"
      }
    }
    lappend boxes $name $rect
  }
  if {[llength $faults] > 0} {
    utl::error FLW 4 "illegal macro placement: [join [lrange $faults 0 9] {, }]"
  }
}

# ----------------------------------------------------------------------------
# Layout gates
# ----------------------------------------------------------------------------

# A router marker, an unrouted net or a negative slack fails its stage
# unless signoff/pending lists the sign-off check that judges it for this
# level (a row keyed LEVEL:CHECK or LEVEL:CHECK:ITEM, * allowed in LEVEL).
set open_items_file [file normalize $::env(FLOW_DIR)/../signoff/pending]

proc pending_lists {check} {
  global level
  set file $::open_items_file
  if {![file readable $file]} {
    utl::error FLW 60 "open items list $file can't be read"
  }
  set handle [open $file]
  set rows [split [read $handle] "\n"]
  close $handle
  foreach row $rows {
    set key [lindex [split [string trim $row]] 0]
    if {$key eq "" || [string index $key 0] eq "#"} {
      continue
    }
    set parts [split $key :]
    if {[llength $parts] >= 2 && [string match [lindex $parts 0] $level] && [lindex $parts 1] eq $check} {
      return 1
    }
  }
  return 0
}

proc layout_gate {check count what} {
  global level
  puts "gate: $what: $count"
  if {$count == 0} {
    return
  }
  if {[pending_lists $check]} {
    puts "gate: listed open as $level:$check"
    return
  }
  utl::error FLW 61 "$what: $count, and signoff/pending lists no $level:$check"
}

# Router markers that the route hook counted in ::markers_left
proc check_router_markers {stage} {
  if {![info exists ::markers_left] || ![string is integer -strict $::markers_left]} {
    utl::error FLW 62 "$stage: the route hook left no marker count"
  }
  layout_gate routing $::markers_left "$stage: router markers left"
}

# Signal nets of two or more terminals with no wire, and faults in the
# wires that exist as the wiring hook counted them in ::wiring_faults
proc check_routed_nets {} {
  set missing {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    if {[$net getWire] eq "NULL"} {
      lappend missing [$net getName]
    }
  }
  if {[llength $missing]} {
    puts "gate: unrouted nets, first [lrange $missing 0 9]"
  }
  layout_gate routing [llength $missing] "final: signal nets with no route"
  if {![info exists ::wiring_faults] || ![string is integer -strict $::wiring_faults]} {
    utl::error FLW 63 "final: the wiring hook left no fault count"
  }
  layout_gate routing $::wiring_faults "final: opens and faults in the routed wires"
}

# Setup and hold slack at each loaded corner, the worst of every path
# group, in ps
proc check_slack {stage} {
  foreach corner [lmap corner [sta::corners] {$corner name}] {
    foreach {kind delay} {setup max hold min} {
      set paths [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1]
      if {[llength $paths] == 0} {
        utl::error FLW 64 "$stage: no $kind path at $corner"
      }
      set slack [tcl::mathfunc::min {*}[lmap path $paths {get_property $path slack}]]
      layout_gate slack [expr {$slack < 0 ? 1 : 0}] [format "%s: %s slack %.1f ps at %s, negative" $stage $kind $slack $corner]
    }
  }
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

proc cell_figures {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cells 0
  set area 0.0
  set macro_area 0.0
  set flops 0
  set scan_flops 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set size [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $size}]
      continue
    }
    set name [$master getName]
    if {[string match TAPCELL* $name] || [string match FILLER* $name] || [string match DECAP* $name]} {
      continue
    }
    incr cells
    set area [expr {$area + $size}]
    if {[regexp {^(DFF|SDF)} $name]} {
      incr flops
    }
    if {[string match SDFH* $name]} {
      incr scan_flops
    }
    if {[string match *_ASAP7_75t_SL $name]} {
      incr slvt
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set util [expr {$area / ($core_area - $macro_area)}]
  return [dict create cells $cells area $area flops $flops scan_flops $scan_flops \
    slvt_pct [expr {100.0 * $slvt / max($cells, 1)}] util $util]
}

# Figures of a stage go to reports/STAGE.metrics, one name and value a line.
proc report_stage {stage {timing 1}} {
  global reports
  set figures [cell_figures]
  if {$timing} {
    dict set figures wns [worst_slack -max]
    dict set figures tns [total_negative_slack -max]
    dict set figures hold_wns [worst_slack -min]
  }
  set handle [open $reports/$stage.metrics w]
  dict for {name value} $figures {
    puts $handle [format "%-12s %s" $name $value]
  }
  close $handle
  puts "stage $stage: $figures"
  if {!$timing} {
    return
  }

  report_checks -path_delay max -group_path_count 50 -sort_by_slack -fields {slew cap fanout} \
    -digits 1 > $reports/$stage.setup.rpt
  report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/$stage.hold.rpt
  report_tns > $reports/$stage.summary.rpt
  report_wns >> $reports/$stage.summary.rpt
  report_design_area >> $reports/$stage.summary.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/$stage.summary.rpt
  report_worst_paths $stage
  report_modules $stage
}

proc module_of {name} {
  set cut [string last . [regsub {\$.*$} $name {}]]
  if {$cut < 0} {
    return "(top)"
  }
  return [string range $name 0 [expr {$cut - 1}]]
}

# The worst endpoints with start, end, logic depth and the module of each
# end, then the failing endpoints counted by pair of modules.
proc report_worst_paths {stage {count 200}} {
  global reports
  set handle [open $reports/$stage.worst_paths.rpt w]
  puts $handle [format "%9s %6s  %-60s %s" "slack_ps" "depth" "startpoint" "endpoint"]
  set pairs [dict create]
  set ends [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
  foreach end $ends {
    set slack [expr {[$end slack] * 1e12}]
    set cells {}
    foreach pin [[$end path] pins] {
      set inst [get_full_name [$pin instance]]
      if {$inst ne "" && [lindex $cells end] ne $inst} {
        lappend cells $inst
      }
    }
    set start [get_full_name [$end startpoint]]
    set finish [get_full_name [$end endpoint]]
    puts $handle [format "%9.1f %6d  %-60s %s" $slack [expr {max([llength $cells] - 2, 0)}] $start $finish]
    if {$slack < 0} {
      dict incr pairs "[module_of $start] -> [module_of $finish]"
    }
  }
  puts $handle "\nfailing endpoints by module pair"
  foreach {pair number} [lsort -integer -decreasing -stride 2 -index 1 $pairs] {
    puts $handle [format "%6d  %s" $number $pair]
  }
  close $handle
}

# Where each module of the top of the hierarchy landed, as a cell count,
# the centre and the middle 80% of its cells in x and y.
proc report_modules {stage} {
  global reports
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set xs [dict create]
  set ys [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ni {PLACED LOCKED}} {
      continue
    }
    set name [$inst getName]
    if {![regexp {^([^.$]+)\.} $name -> module]} {
      continue
    }
    set box [$inst getBBox]
    dict lappend xs $module [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    dict lappend ys $module [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  }
  set handle [open $reports/$stage.modules.rpt w]
  puts $handle [format "%-28s %7s %8s %8s %17s %17s" module cells x_um y_um x_10-90 y_10-90]
  foreach module [lsort [dict keys $xs]] {
    set x [lsort -real [dict get $xs $module]]
    set y [lsort -real [dict get $ys $module]]
    set count [llength $x]
    set low [expr {int(0.1 * $count)}]
    set high [expr {int(0.9 * $count)}]
    puts $handle [format "%-28s %7d %8.1f %8.1f %8.1f-%-8.1f %8.1f-%-8.1f" $module $count \
      [expr {[tcl::mathop::+ {*}$x] / $count}] [expr {[tcl::mathop::+ {*}$y] / $count}] \
      [lindex $x $low] [lindex $x $high] [lindex $y $low] [lindex $y $high]]
  }
  close $handle
}

# A global route of the placed design, for its congestion only. The
# figure kept is the final overflow in tracks.
proc report_congestion {stage} {
  global reports
  utl::teeStringBegin
  global_route -allow_congestion -congestion_report_file $reports/$stage.congestion.rpt
  set log [utl::teeStringEnd]
  set overflow 0
  regexp {exceed the adjusted capacity by (\d+) tracks} $log -> overflow
  set handle [open $reports/$stage.metrics a]
  puts $handle [format "%-12s %s" overflow $overflow]
  close $handle
  puts "stage $stage: global route overflow $overflow tracks"
}

# Distance from each signal port to the nearest register behind it,
# through buffers and inverters. The specification wants every tile port
# registered within about 10 um of its pin.
proc report_port_registers {stage limit} {
  global reports
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set far {}
  set worst 0.0
  set handle [open $reports/$stage.port_registers.rpt w]
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL" || [llength [$bterm getBPins]] == 0} {
      continue
    }
    set net [$bterm getNet]
    if {$net eq "NULL" || [sta::is_clock [sta::find_pin [$bterm getName]]]} {
      continue
    }
    set pin_box [[lindex [$bterm getBPins] 0] getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set nearest ""
    set frontier [list $net]
    for {set depth 0} {$depth < 8 && $nearest eq "" && [llength $frontier]} {incr depth} {
      set following {}
      foreach current $frontier {
        foreach iterm [$current getITerms] {
          set inst [$iterm getInst]
          set master [[$inst getMaster] getName]
          if {[regexp {^(SDFH|DFF)} $master]} {
            if {[[$iterm getMTerm] getName] ni {D SI QN}} {
              continue
            }
            set box [$inst getBBox]
            set distance [expr {(abs(([$box xMin] + [$box xMax]) / 2 - $pin_x) +
                                 abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)) / double($dbu)}]
            if {$nearest eq "" || $distance < $nearest} {
              set nearest $distance
            }
          } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            foreach other [$inst getITerms] {
              if {[$other getNet] ne "NULL" && [$other getNet] ne $current && [[$other getMTerm] getSigType] eq "SIGNAL"} {
                lappend following [$other getNet]
              }
            }
          }
        }
      }
      set frontier $following
    }
    if {$nearest eq ""} {
      puts $handle [format "%-24s %s" [$bterm getName] "no register"]
      continue
    }
    puts $handle [format "%-24s %8.1f um" [$bterm getName] $nearest]
    set worst [expr {max($worst, $nearest)}]
    if {$nearest > $limit} {
      lappend far [$bterm getName]
    }
  }
  close $handle
  set handle [open $reports/$stage.metrics a]
  puts $handle [format "%-12s %.1f" port_reg_um $worst]
  close $handle
  puts "stage $stage: [llength $far] ports with a register beyond $limit um, worst $worst um: [lrange $far 0 9]"
}

# ----------------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------------

# The one register behind a port, through buffers and inverters only, or
# nothing where the port fans out to several registers or to logic.
proc port_register {bterm} {
  set net [$bterm getNet]
  set output [expr {[$bterm getIoType] eq "OUTPUT"}]
  set found {}
  set frontier [list $net]
  for {set depth 0} {$depth < 4 && [llength $frontier]} {incr depth} {
    set following {}
    foreach current $frontier {
      foreach iterm [$current getITerms] {
        if {$output != [$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(SDFH|DFF)} $master] && [[$iterm getMTerm] getName] in {D QN}} {
          lappend found $inst
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
          foreach other [$inst getITerms] {
            if {[$other isOutputSignal] != $output && [$other getNet] ne "NULL" && [[$other getMTerm] getSigType] eq "SIGNAL"} {
              lappend following [$other getNet]
            }
          }
        } else {
          return ""
        }
      }
    }
    set frontier $following
  }
  if {[llength $found] != 1} {
    return ""
  }
  return [lindex $found 0]
}

# Each port register is put on a free row spot within reach of its pin
# and held there (FIRM, where taps are LOCKED) for global placement, which
# then draws the logic behind it towards the edge. The pins must be on the
# south edge.
proc place_port_registers {row_count reach} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set rows [lsort -integer -index 0 [lmap row [$block getRows] {list [[$row getBBox] yMin] $row}]]
  set rows [lrange $rows 0 [expr {$row_count - 1}]]

  # Taps and end caps already on those rows
  set taken [dict create]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} {
      continue
    }
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }

  set pairs {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL" || [$bterm getNet] eq "NULL"} {
      continue
    }
    set register [port_register $bterm]
    if {$register eq ""} {
      continue
    }
    set pin_box [[lindex [$bterm getBPins] 0] getBBox]
    lappend pairs [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] $register]
  }

  # Each register takes the free spot nearest its pin over all rows, so
  # that a dense run of pins spreads over the rows instead of drifting.
  set limit [expr {int($reach * $dbu)}]
  set placed 0
  set left {}
  foreach pair [lsort -integer -index 0 $pairs] {
    lassign $pair pin_x inst
    set width [[$inst getMaster] getWidth]
    set best {}
    foreach entry $rows {
      lassign $entry y row
      set step [[$row getSite] getWidth]
      set origin [[$row getBBox] xMin]
      set x [expr {$origin + (($pin_x - $width / 2 - $origin) / $step) * $step}]
      set spans {}
      if {[dict exists $taken $y]} {
        set spans [dict get $taken $y]
      }
      set blocked 1
      while {$blocked && $x - $pin_x < $limit} {
        set blocked 0
        foreach span $spans {
          lassign $span low high
          if {$x < $high && $x + $width > $low} {
            set x [expr {$origin + (($high - $origin + $step - 1) / $step) * $step}]
            set blocked 1
          }
        }
      }
      set cost [expr {abs($x + $width / 2 - $pin_x) + $y - [lindex $rows 0 0]}]
      if {!$blocked && $x + $width <= [[$row getBBox] xMax] && $cost < $limit &&
          ($best eq "" || $cost < [lindex $best 0])} {
        set best [list $cost $x $y $row]
      }
    }
    if {$best eq ""} {
      lappend left [$inst getName]
      continue
    }
    lassign $best cost x y row
    $inst setOrient [$row getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    dict lappend taken $y [list $x [expr {$x + $width}]]
    incr placed
  }
  puts "port registers: $placed placed by their pins, [llength $left] left to placement"
}

# Port registers go back to the placer's hands once the rest is placed.
proc release_port_registers {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
      $inst setPlacementStatus PLACED
    }
  }
}

# ----------------------------------------------------------------------------
# Corners, hooks and final outputs
# ----------------------------------------------------------------------------

# Liberty of several corners in one session, for repairs that need the
# slow corner's setup and the fast corner's hold together. block_libs is a
# dict of corner to hardened-block views.
proc read_corner_libraries {corners {block_libs {}}} {
  global sram_lib
  define_corners {*}$corners
  foreach corner $corners {
    foreach file [liberty_files $corner] {
      read_liberty -corner $corner $file
    }
    read_liberty -corner $corner $sram_lib
    if {[dict exists $block_libs $corner]} {
      foreach file [dict get $block_libs $corner] {
        read_liberty -corner $corner $file
      }
    }
  }
}

# Steps that only the installed layout program offers are kept apart, in
# the tool settings' hook folder, and run where the flow names a hook.
proc run_hook {name} {
  if {![info exists ::env(FLOW_HOOKS)]} {
    return
  }
  set file $::env(FLOW_HOOKS)/$name.tcl
  if {[file exists $file]} {
    puts "hook: $name"
    uplevel #0 [list source $file]
  }
}

# Clock tree figures of the stage: latency from the clock port to every
# register clock pin (late, rising), as min, mean and max over the loaded
# corners.
proc report_clock_latency_figures {stage clock} {
  global reports
  set values {}
  foreach pin [all_registers -clock_pins -clock [get_clocks $clock]] {
    lappend values [get_property $pin arrival_max_rise]
  }
  if {[llength $values] == 0} {
    utl::error FLW 5 "no register clock pins on $clock"
  }
  set values [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set handle [open $reports/$stage.metrics a]
  puts $handle [format "%-12s %.1f" latency_min [lindex $values 0]]
  puts $handle [format "%-12s %.1f" latency_mean $mean]
  puts $handle [format "%-12s %.1f" latency_max [lindex $values end]]
  close $handle
  puts [format "stage %s: %s latency %.1f to %.1f, mean %.1f" $stage $clock \
    [lindex $values 0] [lindex $values end] $mean]
}

# ----------------------------------------------------------------------------
# Hold buffers on the last setup misses
# ----------------------------------------------------------------------------

# A path that still misses setup after the routed repair may carry hold
# buffers that its hold paths no longer need, since the buffers went in
# with placement estimates and a margin for what routing might add. On
# each such path the first hold buffer goes out where, at every loaded
# corner and for both edges, the worst hold path through it keeps margin
# ps without the buffer's delay on that path. A buffer is about twice as
# slow at SS as at FF, so each corner is judged on its own delay. All are
# judged on the routed wires before any goes out, and no repair follows,
# so the test itself keeps hold. Returns the count removed.
proc trade_hold_for_setup {margin} {
  set chosen [dict create]
  foreach end [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max 0] {
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      set name [get_full_name [get_cells -of_objects $pin]]
      if {![string match hold* $name] || [get_property $pin direction] ne "input"} {
        continue
      }
      if {[dict exists $chosen $name]} {
        break
      }
      set worst [hold_left_without $name]
      if {$worst ne "" && [lindex $worst 0] >= $margin} {
        dict set chosen $name [concat $worst [get_property $end slack]]
        break
      }
    }
  }
  dict for {name figures} $chosen {
    lassign $figures left corner hold delay setup
    puts [format "eco: %s out, setup %.1f ps, hold left %.1f ps at %s (%.1f ps through it, its delay %.1f ps)" \
      $name $setup $left $corner $hold $delay]
  }
  if {[dict size $chosen]} {
    remove_buffers [get_cells [dict keys $chosen]]
  }
  return [dict size $chosen]
}

# Least hold slack that the buffer's paths keep without its delay, over
# every corner and edge, as {left corner slack delay}; empty where no
# hold path runs through it.
proc hold_left_without {name} {
  set input [get_pins $name/A]
  set worst {}
  foreach corner [lmap corner [sta::corners] {$corner name}] {
    foreach edge {-rise_through -fall_through} {
      foreach path [find_timing_paths -path_delay min -corner $corner $edge $input -group_path_count 1] {
        set arrivals [dict create]
        foreach point [get_property $path points] {
          dict set arrivals [get_full_name [get_property $point pin]] [get_property $point arrival]
        }
        if {![dict exists $arrivals $name/A] || ![dict exists $arrivals $name/Y]} {
          utl::error FLW 53 "hold path through $name/A does not show both of its pins"
        }
        set delay [expr {[dict get $arrivals $name/Y] - [dict get $arrivals $name/A]}]
        set slack [get_property $path slack]
        set left [expr {$slack - $delay}]
        if {$worst eq "" || $left < [lindex $worst 0]} {
          set worst [list $left $corner $slack $delay]
        }
      }
    }
  }
  return $worst
}
