// ============================================================================
// port_idle_tb.sv : idle SRAM port cycles of the tile in QR
// ============================================================================

`timescale 1ns / 1ps

module port_idle_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int         MAX_JOBS     = 64;
  localparam int         JOB_TIMEOUT  = 20000;

  // QR schedule, derived in the folder's README
  localparam int         QR_CYCLES    = 1936;
  localparam int         QR_COLUMNS   = 115;
  localparam int         SLOT_WORDS   = 8;
  localparam int         LATE_WRITES  = 8;
  localparam int         QR_IDLE      = QR_CYCLES - 2 * SLOT_WORDS * QR_COLUMNS + LATE_WRITES;

  // Encoding of the sequencer's QR phase
  localparam logic [2:0] PHASE_QR     = 3'd2;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.5 clk = !clk;

  // ==========================================================================
  // Device and bank port
  // ==========================================================================

  logic         job_start = 1'b0;
  logic [1:0]   job_user = '0;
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
    .job_eps        (16'h0040),
    .job_max_sweeps (3'd6),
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

  // One register on each side of the SRAM, as in the top's bank port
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
  // Port counters
  // ==========================================================================

  // The tile registers its requests once before the pins, so the port cycle
  // seen at an edge belongs to the phase of the cycle before it.
  bit  phase_qr_before = 1'b0;
  int  qr_cycles;
  int  qr_idle;
  int  qr_reads;
  int  qr_writes;
  int  qr_entries;
  int  collisions;

  always @(posedge clk) begin
    if (rst_n) begin
      if (phase_qr_before) begin
        if (mem_ce !== 1'b1) begin
          qr_idle++;
        end else if (mem_we === 1'b1) begin
          qr_writes++;
        end else begin
          qr_reads++;
        end
      end
      if (dut.u_seq.phase == PHASE_QR) begin
        qr_cycles++;
        if (!phase_qr_before) begin
          qr_entries++;
        end
      end
      if (dut.read_request === 1'b1 && dut.write_request === 1'b1) begin
        collisions++;
        $display("read and write requested together at %0t, phase %0d", $time, dut.u_seq.phase);
      end
    end
    phase_qr_before = rst_n && dut.u_seq.phase == PHASE_QR;
  end

  // ==========================================================================
  // Bad inputs
  // ==========================================================================

  // Stall and collision in the first job
  int stall_cycles;

  initial begin
    if (!$value$plusargs("stall=%d", stall_cycles)) begin
      stall_cycles = 0;
    end
  end

  // The ready flag is set once a reflector, so it is put back on release.
  task automatic inject(input int job);
    if (job != 0) begin
      return;
    end
    if (stall_cycles > 0) begin
      wait (qr_cycles == 400);
      @(negedge clk iff dut.u_seq.reflector_ready === 1'b1 && dut.u_seq.next_column == dut.u_seq.next_step + 4'd1);
      force dut.u_seq.reflector_ready = 1'b0;
      repeat (stall_cycles) @(negedge clk);
      release dut.u_seq.reflector_ready;
      dut.u_seq.reflector_ready = 1'b1;
      $display("job 0: reflector held back for %0d cycles", stall_cycles);
    end

    // The tile's own assertion on the same condition would end the run
    // first, so assertions are off for this case.
    if ($test$plusargs("collide")) begin
      $assertoff;
      wait (qr_cycles == 400);
      @(negedge clk iff dut.read_request === 1'b1);
      force dut.write_request = 1'b1;
      @(negedge clk);
      release dut.write_request;
      $display("job 0: write forced over a read");
    end
  endtask

  // ==========================================================================
  // Jobs
  // ==========================================================================

  logic [127:0] channel [MAX_JOBS*128];
  logic [3:0]   user_of [MAX_JOBS];

  string folder;
  int    jobs;
  int    expected_idle;
  int    failures;

  initial begin
    if (!$value$plusargs("vectors=%s", folder)) begin
      folder = "build/port-idle/vectors";
    end
    if (!$value$plusargs("jobs=%d", jobs)) begin
      jobs = 1;
    end
    if (!$value$plusargs("idle_expected=%d", expected_idle)) begin
      expected_idle = QR_IDLE;
    end
    $readmemh({folder, "/chan.hex"}, channel);
    $readmemh({folder, "/user.hex"}, user_of);
    failures = 0;

    repeat (8) @(posedge clk);
    rst_n <= 1'b1;
    repeat (4) @(posedge clk);

    for (int job = 0; job < jobs; job++) begin
      int cycles;
      bit failed;

      // Subband in words 0 to 127, rest of the bank poisoned
      for (int address = 0; address < 256; address++) begin
        u_sram.u_macro.mem[address] = (address < 128) ? channel[job*128 + address] : {4{32'hDEAD_BEEF}};
      end
      qr_cycles = 0;
      qr_idle = 0;
      qr_reads = 0;
      qr_writes = 0;
      qr_entries = 0;
      collisions = 0;

      @(posedge clk);
      job_start <= 1'b1;
      job_user  <= user_of[job][1:0];
      @(posedge clk);
      job_start <= 1'b0;

      fork
        inject(job);
      join_none
      cycles = 1;
      while (!job_done) begin
        @(posedge clk);
        cycles++;
        if (cycles > JOB_TIMEOUT) begin
          $fatal(1, "job %0d: no job_done after %0d cycles", job, JOB_TIMEOUT);
        end
      end
      disable fork;
      @(posedge clk);

      failed = qr_entries != 1 || qr_idle != expected_idle || collisions != 0;
      $display("job %0d user %0d: QR %0d cycles, port idle %0d (expected %0d), %0d reads, %0d writes, %0d collisions %s",
               job, user_of[job], qr_cycles, qr_idle, expected_idle, qr_reads, qr_writes, collisions,
               failed ? "FAIL" : "pass");
      if (failed) begin
        failures++;
      end
    end

    $display("%0d passed, %0d failed", jobs - failures, failures);
    if (failures != 0) begin
      $fatal(1, "%0d of %0d jobs failed", failures, jobs);
    end
    $finish;
  end

endmodule
