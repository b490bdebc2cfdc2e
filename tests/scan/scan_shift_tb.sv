// ============================================================================
// scan_shift_tb.sv : scan shift through every chain of a netlist
// ============================================================================

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam bit TOP          = `LEVEL_TOP;
  localparam int CHAINS       = TOP ? 18 : 2;
  localparam int MAX_CYCLES   = 32768;
  localparam int RESET_CYCLES = 4;
  localparam int SHOWN        = 4;

  // Shift mode runs both clocks at 100 MHz from one source
  logic clk = 1'b0;

  always #5 clk = !clk;

  logic              rst_n = 1'b0;
  logic [CHAINS-1:0] scan_in = 'x;
  logic [CHAINS-1:0] scan_out;

  // ==========================================================================
  // Device
  // ==========================================================================

  if (TOP) begin : g_top
    shiraz_bdp u_dut (
      .core_clk           (clk),
      .core_rst_n         (rst_n),
      .cfg_clk            (clk),
      .cfg_rst_n          (rst_n),
      .s_axis_chan_tvalid (1'b0),
      .s_axis_chan_tready (),
      .s_axis_chan_tdata  ('0),
      .s_axis_chan_tuser  ('0),
      .s_axis_chan_tlast  (1'b0),
      .m_axis_wgt_tvalid  (),
      .m_axis_wgt_tready  (1'b0),
      .m_axis_wgt_tdata   (),
      .m_axis_wgt_tuser   (),
      .m_axis_wgt_tlast   (),
      .csr_req            (1'b0),
      .csr_ack            (),
      .csr_we             (1'b0),
      .csr_addr           ('0),
      .csr_wdata          ('0),
      .csr_rdata          (),
      .scan_en            (1'b1),
      .test_mode          (1'b1),
      .scan_in            (scan_in),
      .scan_out           (scan_out)
    );
  end else begin : g_tile
    bdp_tile u_dut (
      .core_clk       (clk),
      .rst_n          (rst_n),
      .job_start      (1'b0),
      .job_user       ('0),
      .job_eps        ('0),
      .job_max_sweeps ('0),
      .job_busy       (),
      .job_done       (),
      .job_sweeps     (),
      .job_sat        (),
      .mem_ce         (),
      .mem_we         (),
      .mem_addr       (),
      .mem_wdata      (),
      .mem_rdata      ('0),
      .scan_en        (1'b1),
      .test_mode      (1'b1),
      .scan_in        (scan_in),
      .scan_out       (scan_out)
    );
  end

  // ==========================================================================
  // Chain plan
  // ==========================================================================

  // A chain of length 0 is not checked.
  int cycles;
  int length [CHAINS];
  bit invert [CHAINS];

  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) begin
      $fatal(1, "no +cycles");
    end
    if (cycles > MAX_CYCLES) begin
      $fatal(1, "+cycles=%0d is above %0d", cycles, MAX_CYCLES);
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      int value;
      value = 0;
      void'($value$plusargs($sformatf("length_%0d=%%d", chain), length[chain]));
      void'($value$plusargs($sformatf("invert_%0d=%%d", chain), value));
      invert[chain] = value[0];
    end
  end

  // ==========================================================================
  // Shift and compare
  // ==========================================================================

  logic [CHAINS-1:0] pattern [MAX_CYCLES];
  int                first_known [CHAINS];
  int                checked [CHAINS];
  int                mismatches [CHAINS];

  initial begin
    int failed;
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      first_known[chain] = -1;
      checked[chain] = 0;
      mismatches[chain] = 0;
    end
    #1;

    // Reset with unknowns on the scan inputs, so that the chains stay
    // unknown until the pattern reaches them.
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;

    // The value at scan_out after the edge that takes pattern bit c into
    // the first flop is pattern bit c - length + 1.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        pattern[cycle][chain] = $urandom_range(1, 0);
      end
      scan_in = pattern[cycle];
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int source;
        logic expected;
        if (first_known[chain] < 0 && !$isunknown(scan_out[chain])) begin
          first_known[chain] = cycle;
        end
        source = cycle - length[chain] + 1;
        if (length[chain] == 0 || source < 0) begin
          continue;
        end
        expected = pattern[source][chain] ^ invert[chain];
        checked[chain]++;
        if (scan_out[chain] !== expected) begin
          if (mismatches[chain] < SHOWN) begin
            $display("chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain], expected);
          end
          mismatches[chain]++;
        end
      end
    end

    // Summary for the driver, one line a chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d length %0d invert %0d first_known %0d checked %0d mismatches %0d",
               chain, length[chain], invert[chain], first_known[chain], checked[chain], mismatches[chain]);
      if (length[chain] > 0 && (mismatches[chain] > 0 || checked[chain] == 0)) begin
        failed++;
      end
    end
    if (failed > 0) begin
      $error("%0d chains failed", failed);
    end
    $finish;
  end

endmodule
