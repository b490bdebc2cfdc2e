# ============================================================================
# bdp_tile_shift.sdc : tile constraints, scan shift mode
# ============================================================================

# Times in ps, loads in fF
source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

set core_period 10000

create_clock -name core_clk -period $core_period [get_ports core_clk]

set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -hold  8  [get_clocks core_clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Shift mode: scan enable and test mode on
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

set core_edge [at_mean_arrival core_clk]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# The top's side of every tile path takes 60% of the period
set top_share [expr {0.6 * $core_period}]

set tile_in [get_ports {rst_n job_start job_user* job_eps* job_max_sweeps* mem_rdata*
                        scan_en test_mode scan_in*}]
set tile_out [get_ports {job_busy job_done job_sweeps* job_sat mem_ce mem_we mem_addr* mem_wdata*
                         scan_out*}]

set_input_delay  {*}$core_edge -max $top_share $tile_in
set_input_delay  {*}$core_edge -min 0          $tile_in
set_output_delay {*}$core_edge -max $top_share $tile_out
set_output_delay {*}$core_edge -min 0          $tile_out
