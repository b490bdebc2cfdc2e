# ============================================================================
# shiraz_bdp_func.sdc : top-level constraints, functional mode
# ============================================================================

# Times in ps, loads in fF
source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

set core_period 740
set cfg_period  4000

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name cfg_clk  -period $cfg_period  [get_ports cfg_clk]

set_clock_uncertainty -setup 25  [get_clocks core_clk]
set_clock_uncertainty -setup 100 [get_clocks cfg_clk]
set_clock_uncertainty -hold  8   [get_clocks {core_clk cfg_clk}]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM has a single Liberty view for all corners, so its arcs carry
# twice the standard derate in place of the missing slow and fast views.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Functional mode: scan shift off, reset synchronizers in use
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

# The timing views are written without the input driver, because the view
# would count its delay into every arc and the chip adds its own.
if {![info exists top_views]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# A flat session sets port_reference to the registers that the top takes
# when timed alone, because its own mean would take in the tiles' registers.
if {[info exists ::port_reference]} {
  set core_edge [list -clock core_clk -reference_pin [get_pins $::port_reference(core_clk)]]
  set cfg_edge  [list -clock cfg_clk  -reference_pin [get_pins $::port_reference(cfg_clk)]]
} else {
  set core_edge [at_mean_arrival core_clk]
  set cfg_edge  [at_mean_arrival cfg_clk]
}

# ----------------------------------------------------------------------------
# core_clk: channel input
# ----------------------------------------------------------------------------

set chan_in [get_ports {s_axis_chan_tvalid s_axis_chan_tdata* s_axis_chan_tuser* s_axis_chan_tlast}]

set_input_delay  {*}$core_edge -max 300 $chan_in
set_input_delay  {*}$core_edge -min 0   $chan_in
set_output_delay {*}$core_edge -max 300 [get_ports s_axis_chan_tready]
set_output_delay {*}$core_edge -min 0   [get_ports s_axis_chan_tready]

# ----------------------------------------------------------------------------
# core_clk: weight output
# ----------------------------------------------------------------------------

set wgt_out [get_ports {m_axis_wgt_tvalid m_axis_wgt_tdata* m_axis_wgt_tuser* m_axis_wgt_tlast}]

set_output_delay {*}$core_edge -max 370 $wgt_out
set_output_delay {*}$core_edge -min 0   $wgt_out
set_input_delay  {*}$core_edge -max 370 [get_ports m_axis_wgt_tready]
set_input_delay  {*}$core_edge -min 0   [get_ports m_axis_wgt_tready]

# ----------------------------------------------------------------------------
# core_clk: test ports and scan chains 0 to 16
# ----------------------------------------------------------------------------

set core_test_in  [get_ports {scan_en test_mode scan_in[0:16]}]
set core_test_out [get_ports {scan_out[0:16]}]
set core_test     [expr {0.3 * $core_period}]

set_input_delay  {*}$core_edge -max $core_test $core_test_in
set_input_delay  {*}$core_edge -min 0          $core_test_in
set_output_delay {*}$core_edge -max $core_test $core_test_out
set_output_delay {*}$core_edge -min 0          $core_test_out

# ----------------------------------------------------------------------------
# cfg_clk: register port
# ----------------------------------------------------------------------------

set csr_in  [get_ports {csr_req csr_we csr_addr* csr_wdata*}]
set csr_out [get_ports {csr_ack csr_rdata*}]

set_input_delay  {*}$cfg_edge -max 1800 $csr_in
set_input_delay  {*}$cfg_edge -min 0    $csr_in
set_output_delay {*}$cfg_edge -max 1800 $csr_out
set_output_delay {*}$cfg_edge -min 0    $csr_out

# ----------------------------------------------------------------------------
# cfg_clk: scan chain 17
# ----------------------------------------------------------------------------

set cfg_test [expr {0.3 * $cfg_period}]

set_input_delay  {*}$cfg_edge -max $cfg_test [get_ports {scan_in[17]}]
set_input_delay  {*}$cfg_edge -min 0         [get_ports {scan_in[17]}]
set_output_delay {*}$cfg_edge -max $cfg_test [get_ports {scan_out[17]}]
set_output_delay {*}$cfg_edge -min 0         [get_ports {scan_out[17]}]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# Both resets are asserted asynchronously and reach only the clear pins of
# their own reset synchronizers. The wire to those pins is bounded to one
# core_clk period, and removal is not checked because the synchronizer
# releases the reset on its own clock.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {core_rst_n cfg_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n cfg_rst_n}]

# ----------------------------------------------------------------------------
# Crossings between core_clk and cfg_clk
# ----------------------------------------------------------------------------

# The register port passes request and acknowledge as levels through
# two-flop synchronizers, and holds address, write data and read data stable
# while a level settles. Every path between the clocks is bounded to one
# core_clk period, so a held word arrives before the level that qualifies
# it. Hold is not checked because the handshake keeps the words stable.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks core_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks cfg_clk]
