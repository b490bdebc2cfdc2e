# ============================================================================
# shiraz_bdp_shift.sdc : top-level constraints, scan shift mode
# ============================================================================

# Times in ps, loads in fF
source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

set core_period 10000
set cfg_period  10000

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

# Shift mode: scan enable on, and the resets driven straight from their
# ports past the synchronizers
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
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
# core_clk: every port of the core domain
# ----------------------------------------------------------------------------

set core_in  [get_ports {core_rst_n s_axis_chan_tvalid s_axis_chan_tdata* s_axis_chan_tuser* s_axis_chan_tlast
                         m_axis_wgt_tready scan_en test_mode scan_in[0:16]}]
set core_out [get_ports {s_axis_chan_tready m_axis_wgt_tvalid m_axis_wgt_tdata* m_axis_wgt_tuser* m_axis_wgt_tlast
                         scan_out[0:16]}]
set core_port [expr {0.3 * $core_period}]

set_input_delay  {*}$core_edge -max $core_port $core_in
set_input_delay  {*}$core_edge -min 0          $core_in
set_output_delay {*}$core_edge -max $core_port $core_out
set_output_delay {*}$core_edge -min 0          $core_out

# ----------------------------------------------------------------------------
# cfg_clk: register port, its reset and scan chain 17
# ----------------------------------------------------------------------------

set cfg_in  [get_ports {cfg_rst_n csr_req csr_we csr_addr* csr_wdata* scan_in[17]}]
set cfg_out [get_ports {csr_ack csr_rdata* scan_out[17]}]
set cfg_port [expr {0.3 * $cfg_period}]

set_input_delay  {*}$cfg_edge -max $cfg_port $cfg_in
set_input_delay  {*}$cfg_edge -min 0         $cfg_in
set_output_delay {*}$cfg_edge -max $cfg_port $cfg_out
set_output_delay {*}$cfg_edge -min 0         $cfg_out

# ----------------------------------------------------------------------------
# Crossings between core_clk and cfg_clk
# ----------------------------------------------------------------------------

# Scan chains stay inside one clock, so the only paths between the clocks
# are those of the register port handshake. They keep the functional bound
# of one core_clk period (740 ps), and hold is not checked because the
# handshake keeps the words stable.
set_max_delay 740 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks core_clk]
set_max_delay 740 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks cfg_clk]
