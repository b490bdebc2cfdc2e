// ============================================================================
// bdp_tile_tb.sv : tile jobs against the reference model
// ============================================================================

`timescale 1ns / 1ps

module bdp_tile_tb;

  localparam int MAX_JOBS      = 4096;
  localparam int JOB_TIMEOUT   = 20000;
  localparam int CYCLE_LIMIT   = 6000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.5 clk = !clk;

  // ==========================================================================
  // Device and bank port
  // ==========================================================================

  logic         job_start = 1'b0;
  logic [1:0]   job_user = '0;
  logic [15:0]  job_eps = '0;
  logic [2:0]   job_max_sweeps = '0;
  logic         job_busy;
  logic         job_done;
  logic [2:0]   job_sweeps;
  logic         job_sat;
  logic         mem_ce;
  logic         mem_we;
  logic [7:0]   mem_addr;
  logic [127:0] mem_wdata;
  logic [127:0] mem_rdata;
  logic [1:0]   scan_out;

  bdp_tile dut (
    .core_clk       (clk),
    .rst_n          (rst_n),
    .job_start      (job_start),
    .job_user       (job_user),
    .job_eps        (job_eps),
    .job_max_sweeps (job_max_sweeps),
    .job_busy       (job_busy),
    .job_done       (job_done),
    .job_sweeps     (job_sweeps),
    .job_sat        (job_sat),
    .mem_ce         (mem_ce),
    .mem_we         (mem_we),
    .mem_addr       (mem_addr),
    .mem_wdata      (mem_wdata),
    .mem_rdata      (mem_rdata),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (2'b00),
    .scan_out       (scan_out)
  );

  // One register before the SRAM and one after it, as in the top's bank
  // port, so read data reach the tile pins three cycles after the request.
  logic         bank_ce;
  logic         bank_we;
  logic [7:0]   bank_addr;
  logic [127:0] bank_wdata;
  logic [127:0] sram_rdata;

  always_ff @(posedge clk) begin
    bank_ce    <= mem_ce;
    bank_we    <= mem_we;
    bank_addr  <= mem_addr;
    bank_wdata <= mem_wdata;
    mem_rdata  <= sram_rdata;
  end

  sram_256x128 u_sram (
    .clk   (clk),
    .ce    (bank_ce),
    .we    (bank_we),
    .addr  (bank_addr),
    .wdata (bank_wdata),
    .rdata (sram_rdata)
  );

  // ==========================================================================
  // Jobs
  // ==========================================================================

  logic [127:0] channel [MAX_JOBS*128];
  logic [31:0]  job_word [MAX_JOBS];
  logic [127:0] expected [MAX_JOBS*32];

  string folder;
  int    jobs;
  int    failures;
  int    cycles;
  int    longest;

  bit         have_last;
  bit         held;
  logic [2:0] last_sweeps;
  logic       last_sat;

  initial begin
    if (!$value$plusargs("vectors=%s", folder)) begin
      folder = "build/tile-dev/vectors";
    end
    if (!$value$plusargs("jobs=%d", jobs)) begin
      jobs = 1;
    end
    $readmemh({folder, "/chan.hex"}, channel);
    $readmemh({folder, "/job.hex"}, job_word);
    $readmemh({folder, "/wgt.hex"}, expected);
    failures = 0;
    longest = 0;
    have_last = 1'b0;

    repeat (8) @(posedge clk);
    rst_n <= 1'b1;
    repeat (4) @(posedge clk);

    for (int job = 0; job < jobs; job++) begin
      int user;
      int errors;

      // Subband in words 0 to 127, rest of the bank poisoned
      for (int address = 0; address < 256; address++) begin
        u_sram.u_macro.mem[address] = (address < 128) ? channel[job*128 + address] : {4{32'hDEAD_BEEF}};
      end

      user = int'(job_word[job][1:0]);
      @(posedge clk);
      job_start      <= 1'b1;
      job_user       <= job_word[job][1:0];
      job_eps        <= job_word[job][17:2];
      job_max_sweeps <= job_word[job][20:18];
      @(posedge clk);
      job_start      <= 1'b0;
      job_user       <= 'x;
      job_eps        <= 'x;
      job_max_sweeps <= 'x;

      // Sweeps and saturation of the last job held until job_done
      cycles = 1;
      held = 1'b1;
      while (!job_done) begin
        @(posedge clk);
        cycles++;
        if (!job_busy && !job_done) begin
          $error("job %0d: job_busy low before job_done", job);
        end
        if (have_last && !job_done && (job_sweeps !== last_sweeps || job_sat !== last_sat)) begin
          held = 1'b0;
        end
        if (cycles > JOB_TIMEOUT) begin
          $fatal(1, "job %0d: no job_done after %0d cycles", job, JOB_TIMEOUT);
        end
      end

      // Weights, sweeps and saturation flag
      errors = 0;
      for (int address = 0; address < 32; address++) begin
        if (u_sram.u_macro.mem[32*user + address] !== expected[job*32 + address]) begin
          if (errors < 4) begin
            $display("job %0d: word %0d is %032x, model %032x", job, 32*user + address,
                     u_sram.u_macro.mem[32*user + address], expected[job*32 + address]);
          end
          errors++;
        end
      end
      if (job_sweeps !== job_word[job][23:21]) begin
        $display("job %0d: %0d sweeps, model %0d", job, job_sweeps, job_word[job][23:21]);
        errors++;
      end
      if (job_sat !== job_word[job][24]) begin
        $display("job %0d: saturation %0d, model %0d", job, job_sat, job_word[job][24]);
        errors++;
      end
      if (!held) begin
        $display("job %0d: sweeps and saturation of job %0d changed before job_done", job, job - 1);
        errors++;
      end
      if (cycles > CYCLE_LIMIT) begin
        $display("job %0d: %0d cycles, over %0d", job, cycles, CYCLE_LIMIT);
        errors++;
      end
      if (errors != 0) begin
        failures++;
      end
      if (cycles > longest) begin
        longest = cycles;
      end
      have_last    = 1'b1;
      last_sweeps  = job_sweeps;
      last_sat     = job_sat;
      $display("job %0d user %0d sweeps %0d sat %0d cycles %0d %s", job, user, job_sweeps, job_sat, cycles,
               (errors != 0) ? "FAIL" : "pass");
    end

    $display("tile jobs %0d, failed %0d, longest %0d cycles", jobs, failures, longest);
    if (failures != 0) begin
      $fatal(1, "%0d of %0d jobs failed", failures, jobs);
    end
    $finish;
  end

endmodule
