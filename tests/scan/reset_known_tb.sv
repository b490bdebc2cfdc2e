// ============================================================================
// reset_known_tb.sv : control outputs known after reset, from X
// ============================================================================

`timescale 1ns / 1ps

module reset_known_tb;

  localparam bit TOP      = `LEVEL_TOP;
  localparam int CONTROLS = TOP ? 3 : 5;
  localparam int DATA     = TOP ? 193 : 141;

  // Resets are held for twice their minimum length (Shiraz-BDP interface,
  // section 5). The tile's reset has no stated minimum and is held as long
  // as the top's core reset.
  localparam int CORE_RESET_CYCLES = 64;
  localparam int CFG_RESET_CYCLES  = 16;

  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;

  always #0.37 core_clk = !core_clk;
  always #2.0 cfg_clk = !cfg_clk;

  logic [CONTROLS-1:0] control;
  logic [DATA-1:0]     data;
  string               names [CONTROLS];

  // ==========================================================================
  // Device in functional mode with idle inputs
  // ==========================================================================

  if (TOP) begin : g_top
    logic         s_axis_chan_tready;
    logic         m_axis_wgt_tvalid;
    logic [127:0] m_axis_wgt_tdata;
    logic [13:0]  m_axis_wgt_tuser;
    logic         m_axis_wgt_tlast;
    logic         csr_ack;
    logic [31:0]  csr_rdata;
    logic [17:0]  scan_out;

    shiraz_bdp u_dut (
      .core_clk           (core_clk),
      .core_rst_n         (core_rst_n),
      .cfg_clk            (cfg_clk),
      .cfg_rst_n          (cfg_rst_n),
      .s_axis_chan_tvalid (1'b0),
      .s_axis_chan_tready (s_axis_chan_tready),
      .s_axis_chan_tdata  ('0),
      .s_axis_chan_tuser  ('0),
      .s_axis_chan_tlast  (1'b0),
      .m_axis_wgt_tvalid  (m_axis_wgt_tvalid),
      .m_axis_wgt_tready  (1'b1),
      .m_axis_wgt_tdata   (m_axis_wgt_tdata),
      .m_axis_wgt_tuser   (m_axis_wgt_tuser),
      .m_axis_wgt_tlast   (m_axis_wgt_tlast),
      .csr_req            (1'b0),
      .csr_ack            (csr_ack),
      .csr_we             (1'b0),
      .csr_addr           ('0),
      .csr_wdata          ('0),
      .csr_rdata          (csr_rdata),
      .scan_en            (1'b0),
      .test_mode          (1'b0),
      .scan_in            ('0),
      .scan_out           (scan_out)
    );

    // Scan outputs are test outputs: the top's chains end on register-port
    // hold flops without reset, so they are reported with the data
    assign control = {s_axis_chan_tready, m_axis_wgt_tvalid, csr_ack};
    assign data = {m_axis_wgt_tdata, m_axis_wgt_tuser, m_axis_wgt_tlast, csr_rdata, scan_out};

    initial begin
      names[2] = "s_axis_chan_tready";
      names[1] = "m_axis_wgt_tvalid";
      names[0] = "csr_ack";
    end
  end else begin : g_tile
    logic         job_busy;
    logic         job_done;
    logic [2:0]   job_sweeps;
    logic         job_sat;
    logic         mem_ce;
    logic         mem_we;
    logic [7:0]   mem_addr;
    logic [127:0] mem_wdata;
    logic [1:0]   scan_out;

    // Read data stay unknown, as from an SRAM that has not been read
    bdp_tile u_dut (
      .core_clk       (core_clk),
      .rst_n          (core_rst_n),
      .job_start      (1'b0),
      .job_user       ('0),
      .job_eps        ('0),
      .job_max_sweeps ('0),
      .job_busy       (job_busy),
      .job_done       (job_done),
      .job_sweeps     (job_sweeps),
      .job_sat        (job_sat),
      .mem_ce         (mem_ce),
      .mem_we         (mem_we),
      .mem_addr       (mem_addr),
      .mem_wdata      (mem_wdata),
      .mem_rdata      ('x),
      .scan_en        (1'b0),
      .test_mode      (1'b0),
      .scan_in        ('0),
      .scan_out       (scan_out)
    );

    assign control = {job_busy, job_done, job_sat, mem_ce, mem_we};
    assign data = {job_sweeps, mem_addr, mem_wdata, scan_out};

    initial begin
      names[4] = "job_busy";
      names[3] = "job_done";
      names[2] = "job_sat";
      names[1] = "mem_ce";
      names[0] = "mem_we";
    end
  end

  // ==========================================================================
  // Reset, idle and checks
  // ==========================================================================

  int idle_cycles;
  bit no_reset;
  int unknown [CONTROLS];
  int last_unknown [CONTROLS];

  // With +no_reset the resets are never asserted, and the run must show
  // unknowns, which proves that the simulator keeps them.
  initial begin
    if (!$value$plusargs("idle=%d", idle_cycles)) begin
      idle_cycles = 400;
    end
    no_reset = $test$plusargs("no_reset");
    if (no_reset) begin
      core_rst_n = 1'b1;
      cfg_rst_n = 1'b1;
    end
  end

  initial begin
    repeat (CORE_RESET_CYCLES) @(posedge core_clk);
    core_rst_n <= 1'b1;
  end

  initial begin
    repeat (CFG_RESET_CYCLES) @(posedge cfg_clk);
    cfg_rst_n <= 1'b1;
  end

  // Every core_clk cycle from the release of both resets to the end of
  // the idle period is checked.
  initial begin
    int failed;
    int data_unknown;
    failed = 0;
    for (int index = 0; index < CONTROLS; index++) begin
      unknown[index] = 0;
      last_unknown[index] = -1;
    end
    #1;
    wait (core_rst_n && cfg_rst_n);

    for (int cycle = 0; cycle < idle_cycles; cycle++) begin
      @(negedge core_clk);
      for (int index = 0; index < CONTROLS; index++) begin
        if ($isunknown(control[index])) begin
          unknown[index]++;
          last_unknown[index] = cycle;
        end
      end
    end

    // Summary for the driver, one line an output
    for (int index = CONTROLS - 1; index >= 0; index--) begin
      $display("output %s unknown_cycles %0d last_unknown %0d final %b",
               names[index], unknown[index], last_unknown[index], control[index]);
      if (unknown[index] > 0) begin
        failed++;
      end
    end
    data_unknown = 0;
    for (int index = 0; index < DATA; index++) begin
      if ($isunknown(data[index])) begin
        data_unknown++;
      end
    end
    $display("data outputs unknown %0d of %0d bits", data_unknown, DATA);
    if (failed > 0) begin
      $error("%0d control outputs unknown after reset", failed);
    end
    $finish;
  end

endmodule
