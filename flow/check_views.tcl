# ============================================================================
# check_views.tcl : one hand-off view read back and held against the layout
# ============================================================================

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/$level/setup.tcl

set check $::env(CHECK)
set view  $::env(VIEW)
set top   $::env(TOP)

proc setting {name {default {}}} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return $default
}

proc verdict {faults figures} {
  global level check view
  set name [file tail $view]
  if {[llength $faults] > 0} {
    puts "check: $level $check $name FAIL: [join [lrange $faults 0 9] {; }]"
    utl::error FLW 50 "$check check of $name failed"
  }
  puts "check: $level $check $name pass: $figures"
}

# A view that the reader refuses fails its check
proc read_view {command args} {
  if {[catch {$command {*}$args} message]} {
    verdict [list "$command stopped: [lindex [split $message \n] 0]"] {}
  }
}

proc compare_lists {what expected found} {
  set missing [lmap name $expected {expr {[lsearch -exact -sorted $found $name] < 0 ? $name : [continue]}}]
  set extra [lmap name $found {expr {[lsearch -exact -sorted $expected $name] < 0 ? $name : [continue]}}]
  set faults {}
  if {[llength $missing] > 0} {
    lappend faults "[llength $missing] $what missing ([lrange $missing 0 4])"
  }
  if {[llength $extra] > 0} {
    lappend faults "[llength $extra] $what not in the layout ([lrange $extra 0 4])"
  }
  return $faults
}

# ----------------------------------------------------------------------------
# Figures of the routed database
# ----------------------------------------------------------------------------

# Signal ports with their direction, supply ports, logic cells by master
proc database_figures {} {
  set block [ord::get_db_block]
  set signals {}
  set supplies {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      lappend supplies [$bterm getName]
    } else {
      lappend signals [$bterm getName] [string tolower [$bterm getIoType]]
    }
  }
  set cells 0
  set blocks [dict create]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match FILLER* $master] || [string match DECAP* $master] || [string match TAPCELL* $master]} {
      continue
    }
    incr cells
    if {[[$inst getMaster] isBlock]} {
      dict incr blocks $master
    }
  }
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  return [dict create signals $signals supplies [lsort -unique $supplies] cells $cells blocks $blocks \
    width [expr {double([$die dx]) / $dbu}] height [expr {double([$die dy]) / $dbu}]]
}

# The same figures from the routed DEF, for a session that links a netlist
# from Liberty alone and so can hold no database
proc def_figures {file} {
  set signals {}
  set supplies {}
  set cells 0
  set blocks [dict create]
  set section ""
  set handle [open $file r]
  while {[gets $handle line] >= 0} {
    if {[regexp {^(COMPONENTS|PINS) } $line -> section]} {
      continue
    }
    if {[string match "END PINS*" $line]} {
      break
    }
    if {$section eq "COMPONENTS" && [regexp {^\s*- (\S+) (\S+)} $line -> inst master]} {
      if {![string match FILLER* $master] && ![string match DECAP* $master] && ![string match TAPCELL* $master]} {
        incr cells
        dict incr blocks $master
      }
    } elseif {$section eq "PINS" && [regexp {^\s*- (\S+) .*DIRECTION (\S+).*USE (\S+)} $line -> pin direction use]} {
      if {$use in {POWER GROUND}} {
        lappend supplies $pin
      } else {
        lappend signals $pin [string tolower $direction]
      }
    }
  }
  close $handle
  return [dict create signals $signals supplies $supplies cells $cells blocks $blocks]
}

proc read_netlist {file {hierarchy {}}} {
  set block_libs [setting BLOCK_LIBS]
  read_libraries SS $block_libs
  read_view read_verilog $file
  if {![link_design {*}$hierarchy $::top -no_black_boxes]} {
    verdict [list "$file does not link: a cell is in no Liberty file"] {}
  }
}

proc port_names {} {
  lsort [lmap port [get_ports *] {get_full_name $port}]
}

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

set faults {}
switch $check {
  lef {
    # Pins, size and obstructions of the abstract against the database
    read_db $::env(DB)
    set figures [database_figures]
    read_view read_lef $view
    set master [[ord::get_db] findMaster $top]
    if {$master eq "NULL"} {
      verdict [list "no macro $top"] {}
    }
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    foreach side {width height} method {getWidth getHeight} {
      set size [expr {double([$master $method]) / $dbu}]
      if {abs($size - [dict get $figures $side]) > 0.001} {
        lappend faults "$side $size um, layout [dict get $figures $side] um"
      }
    }
    set pins [lsort [lmap mterm [$master getMTerms] {$mterm getName}]]
    set expected [lsort [concat [dict keys [dict get $figures signals]] [dict get $figures supplies]]]
    lappend faults {*}[compare_lists pins $expected $pins]

    # Every routing layer up to the level's top layer is blocked, and none
    # above it
    set upper [lindex [split $signal_layers -] end]
    set layers [dict create]
    foreach box [$master getObstructions] {
      set layer [$box getTechLayer]
      if {[$layer getType] eq "ROUTING"} {
        dict incr layers [$layer getName]
      }
    }
    foreach layer [[ord::get_db_tech] getLayers] {
      if {[$layer getType] ne "ROUTING"} {
        continue
      }
      set name [$layer getName]
      if {![regexp {^M(\d+)$} $name -> number]} {
        continue
      }
      set blocked [dict exists $layers $name]
      if {$number <= [string range $upper 1 end] && !$blocked} {
        lappend faults "$name not blocked"
      } elseif {$number > [string range $upper 1 end] && $blocked} {
        lappend faults "$name blocked above the level's top layer $upper"
      }
    }

    # The tile's M6 obstruction is cut around the bands kept for the top
    if {[llength [info procs m6_bands]] > 0} {
      set bands [llength [m6_bands]]
      set strips [expr {[dict exists $layers M6] ? [dict get $layers M6] : 0}]
      if {$strips != $bands + 1} {
        lappend faults "M6 in $strips pieces, expected [expr {$bands + 1}] around $bands free bands"
      }
    }
    verdict $faults "[llength $pins] pins, obstructions [dict map {name count} $layers {set count}]"
  }

  liberty {
    # Pins and arcs of the model's cell against the database's ports
    read_db $::env(DB)
    set figures [database_figures]
    read_view read_liberty $view
    if {[llength [get_lib_cells -quiet */$top]] != 1} {
      verdict [list "no cell $top"] {}
    }
    with_output_to_variable text {
      report_lib_cell $top
    }
    set directions [dict create]
    set arcs [dict create]
    set from ""
    foreach line [split $text \n] {
      if {[regexp {^ (\S+) (input|output|inout|power|ground)} $line -> pin direction]} {
        dict set directions $pin $direction
      } elseif {[regexp {^ (\S+) -> (\S+)$} $line -> from to]} {
      } elseif {$from ne "" && [regexp {^  ([A-Za-z][A-Za-z ]*)$} $line -> role]} {
        dict lappend arcs $to $role
        set from ""
      }
    }
    set signals [dict get $figures signals]
    set pins [lsort [dict keys [dict filter $directions script {pin direction} {expr {$direction ni {power ground}}}]]]
    lappend faults {*}[compare_lists pins [lsort [dict keys $signals]] $pins]
    dict for {pin direction} $signals {
      if {[dict exists $directions $pin] && [dict get $directions $pin] ne $direction} {
        lappend faults "$pin is [dict get $directions $pin], layout $direction"
      }
    }

    # Named arcs: setup and hold at inputs, clock to output at outputs
    set kinds [dict create setup setup hold hold clock "Reg Clk to Q"]
    foreach item [setting ARCS] {
      lassign [split $item :] pin kind
      if {![dict exists $arcs $pin] || [dict get $kinds $kind] ni [dict get $arcs $pin]} {
        lappend faults "no $kind arc at $pin"
      }
    }
    set counts [dict create]
    dict for {pin roles} $arcs {
      foreach role $roles {
        dict incr counts $role
      }
    }
    verdict $faults "[llength $pins] signal pins, arcs [dict map {role count} $counts {set count}]"
  }

  netlist {
    # Ports and cells of the netlist against the database
    read_db $::env(DB)
    set figures [database_figures]
    read_netlist $view
    lappend faults {*}[compare_lists ports [lsort [dict keys [dict get $figures signals]]] [port_names]]
    set cells [llength [get_cells *]]
    if {$cells != [dict get $figures cells]} {
      lappend faults "$cells cells, layout [dict get $figures cells] without fill and taps"
    }
    verdict $faults "[llength [get_ports *]] ports, $cells cells"
  }

  flat {
    # The top's netlist with the tile's: every copy of the block built from
    # the same module
    set figures [def_figures [file rootname $::env(DB)].def]
    set block $::env(BLOCK)
    read_netlist $view
    lappend faults {*}[compare_lists ports [lsort [dict keys [dict get $figures signals]]] [port_names]]
    set copies [get_cells -filter "ref_name == $block" *]
    set expected [expr {[dict exists $figures blocks $block] ? [dict get $figures blocks $block] : 0}]
    if {[llength $copies] != $expected || $expected == 0} {
      lappend faults "[llength $copies] copies of $block, layout $expected"
    }
    set sizes [lsort -unique [lmap inst $copies {llength [get_cells [get_full_name $inst]/*]}]]
    if {[llength $sizes] != 1 || $sizes == 0} {
      lappend faults "copies of $block hold $sizes cells"
    }
    set own [llength [get_cells *]]
    if {$own != [dict get $figures cells]} {
      lappend faults "$own cells at the top, layout [dict get $figures cells]"
    }
    verdict $faults "[llength $copies] copies of $block with $sizes cells each, $own cells at the top, [sta::network_leaf_instance_count] leaf cells"
  }

  spef {
    # Parasitics on the linked netlist, with the allowed few drivers bare
    read_netlist $::env(NETLIST)
    read_view read_spef $view
    with_output_to_variable text {
      report_parasitic_annotation -report_unannotated
    }
    puts $text
    if {![regexp {Found (\d+) unannotated drivers} $text -> bare] ||
        ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
      verdict [list "no annotation report"] {}
    }
    set allowed [setting UNANNOTATED 0]
    if {$bare > $allowed} {
      lappend faults "$bare drivers without parasitics, $allowed allowed"
    }

    # A driver may go without parasitics only where its net has no load
    set loaded {}
    foreach line [split [lindex [regexp -inline {unannotated drivers\.\n(.*?)Found} $text] 1] \n] {
      set name [string trim $line]
      if {$name eq ""} {
        continue
      }
      set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
      if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
        lappend loaded $name
      }
    }
    if {[llength $loaded] > 0} {
      lappend faults "[llength $loaded] drivers with loads have no parasitics ([lrange $loaded 0 4])"
    }
    if {$partial > 0} {
      lappend faults "$partial drivers with parasitics in part"
    }
    verdict $faults "$bare drivers without parasitics ($allowed allowed), $partial in part"
  }

  sdc {
    # Every warning while the constraints are read is a line that matched
    # nothing or failed; library notes on tied block pins are no faults.
    read_netlist $::env(NETLIST)
    utl::teeStringBegin
    set failed [catch {read_sdc $view} message]
    set log [utl::teeStringEnd]
    if {$failed} {
      lappend faults "read_sdc stopped: $message"
    }
    set lines [regexp -all -inline -line {^.*\[(?:WARNING|ERROR) [A-Z]+-[0-9]+\].*$} $log]
    set lines [lsearch -all -inline -not -regexp $lines {STA-(1122|1140|3793)}]
    lappend faults {*}$lines
    set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
    if {$clocks ne [lsort [setting CLOCKS]]} {
      lappend faults "clocks $clocks, expected [setting CLOCKS]"
    }
    verdict $faults "clocks $clocks"
  }

  default {
    utl::error FLW 52 "unknown check $check"
  }
}
