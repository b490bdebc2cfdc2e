# ============================================================================
# synth.tcl : gatesyn synthesis of one level
# ============================================================================

# gatesyn tools/synth.tcl TOP SDC OUT [-blackbox MODULE].. FILES..
set top [lindex $argv 0]
set sdc [lindex $argv 1]
set out [lindex $argv 2]
set blackboxes {}
set files {}
for {set index 3} {$index < [llength $argv]} {incr index} {
  set word [lindex $argv $index]
  if {$word eq "-blackbox"} {
    incr index
    lappend blackboxes [lindex $argv $index]
  } else {
    lappend files $word
  }
}
file mkdir $out

set_thread_count 8

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# Slow corner only. LVT is read first, so flops and clock cells come from
# it; SLVT is held near its share by the library's leakage price.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]] 0]
  }
}
read_liberty $lib_dir/fakeram_256x128.lib

# Same cells that layout bars. DFFHQx4 is barred too, so every flop is a
# DFFHQN, which has a scan twin (SDFH) for the later swap.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

set rtl_options {}
foreach module $blackboxes {
  lappend rtl_options -blackbox $module
}
read_rtl -top $top {*}$rtl_options {*}$files

# Registers keep their names, polarity and number, so that sign-off can
# pair them with the RTL's one by one.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_sdc -read_dir /opt/signoff $sdc

# Clock gates stay, also where the enable is constant. Every one is the
# cell u_icg of the clock_gate wrapper.
set clock_gates [get_cells -quiet *u_icg]
if {[llength $clock_gates]} {
  set_dont_touch $clock_gates
}

# The reset synchronizers' test bypass stays as its two cells, which keep
# the asynchronous reset off every functional arc with test_mode at 0.
set bypass_cells [get_cells -quiet *u_bypass_*]
if {[llength $bypass_cells]} {
  set_dont_touch $bypass_cells
}

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

synthesize -effort high -stages $out/synth_stages

report_results              > $out/synth_results.txt
report_cell_usage -flat     > $out/synth_cells.txt
report_estimate             > $out/synth_estimate.txt
write_register_record -flat   $out/synth_registers.tsv
write_netlist -flat           $out/synth.v
