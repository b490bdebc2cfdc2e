// ============================================================================
// tile_normrot_tb.sv : tile_normrot against the reference model
// ============================================================================

`timescale 1ns / 1ps

module tile_normrot_tb;

  // Latency limits of the unit
  localparam int HH_LIMIT  = 40;
  localparam int JAC_LIMIT = 60;
  localparam int NRM_LIMIT = 16;
  localparam int UPD_LIMIT = 8;

  localparam int HH_BITS  = 152;
  localparam int UPD_BITS = 176;
  localparam int JAC_BITS = 618;
  localparam int NRM_BITS = 74;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #1 clk = !clk;

  // ==========================================================================
  // Device
  // ==========================================================================

  logic               hh_start = 1'b0;
  logic [47:0]        hh_norm;
  logic signed [15:0] hh_pivot_re;
  logic signed [15:0] hh_pivot_im;
  logic signed [5:0]  hh_exp_x;
  logic signed [5:0]  hh_exp_col;
  logic               hh_done;
  logic signed [15:0] hh_v0_re;
  logic signed [15:0] hh_v0_im;
  logic [17:0]        hh_tau_mag;
  logic signed [9:0]  hh_tau_exp;
  logic               upd_start = 1'b0;
  logic signed [47:0] upd_inner_re;
  logic signed [47:0] upd_inner_im;
  logic [17:0]        upd_tau_mag;
  logic signed [9:0]  upd_tau_exp;
  logic signed [7:0]  upd_exp_inner;
  logic signed [7:0]  upd_exp_base;
  logic               upd_done;
  logic signed [15:0] upd_scalar_re;
  logic signed [15:0] upd_scalar_im;
  logic [3:0]         upd_shift;
  logic               jac_start = 1'b0;
  logic [47:0]        jac_norm_p0;
  logic [47:0]        jac_norm_q0;
  logic signed [47:0] jac_cross_re0;
  logic signed [47:0] jac_cross_im0;
  logic [47:0]        jac_norm_p1;
  logic [47:0]        jac_norm_q1;
  logic signed [47:0] jac_cross_re1;
  logic signed [47:0] jac_cross_im1;
  logic [15:0]        jac_eps;
  logic signed [47:0] jac_diff0;
  logic signed [47:0] jac_diff1;
  logic signed [5:0]  jac_diff_exp0;
  logic signed [5:0]  jac_diff_exp1;
  logic               jac_done;
  logic               jac_rotate0;
  logic signed [15:0] jac_cos0;
  logic signed [15:0] jac_sin_re0;
  logic signed [15:0] jac_sin_im0;
  logic               jac_rotate1;
  logic signed [15:0] jac_cos1;
  logic signed [15:0] jac_sin_re1;
  logic signed [15:0] jac_sin_im1;
  logic signed [5:0]  jac_sin_exp0;
  logic signed [5:0]  jac_sin_exp1;
  logic               nrm_start = 1'b0;
  logic [47:0]        nrm_norm;
  logic signed [5:0]  nrm_exp;
  logic               nrm_done;
  logic [14:0]        nrm_scale;
  logic [3:0]         nrm_shift;
  logic               nrm_zero;

  tile_normrot dut (.*);

  // ==========================================================================
  // Bookkeeping
  // ==========================================================================

  int    cycle = 0;
  int    errors = 0;
  int    compared [string];
  int    latency_min [string];
  int    latency_max [string];
  string vector_dir;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  function automatic void note_latency(string kind, int latency, int limit);
    if (!latency_min.exists(kind) || latency < latency_min[kind]) begin
      latency_min[kind] = latency;
    end
    if (!latency_max.exists(kind) || latency > latency_max[kind]) begin
      latency_max[kind] = latency;
    end
    if (latency > limit) begin
      errors++;
      $display("ERROR %s latency %0d over its limit of %0d", kind, latency, limit);
    end
  endfunction

  function automatic void check(string kind, int index, string field, logic [63:0] got, logic [63:0] want);
    if (got !== want) begin
      errors++;
      if (errors <= 40) begin
        $display("ERROR %s case %0d %s: got %0h, model %0h", kind, index, field, got, want);
      end
    end
  endfunction

  // Inputs other than in the start cycle are noise, to show they are captured
  task automatic scramble_engine_inputs();
    hh_norm = 48'({$urandom, $urandom});
    hh_pivot_re = 16'($urandom);
    hh_pivot_im = 16'($urandom);
    hh_exp_x = 6'($urandom);
    hh_exp_col = 6'($urandom);
    jac_norm_p0 = 48'({$urandom, $urandom});
    jac_norm_q0 = 48'({$urandom, $urandom});
    jac_cross_re0 = 48'({$urandom, $urandom});
    jac_cross_im0 = 48'({$urandom, $urandom});
    jac_norm_p1 = 48'({$urandom, $urandom});
    jac_norm_q1 = 48'({$urandom, $urandom});
    jac_cross_re1 = 48'({$urandom, $urandom});
    jac_cross_im1 = 48'({$urandom, $urandom});
    jac_eps = 16'($urandom);
    jac_diff0 = 48'({$urandom, $urandom});
    jac_diff1 = 48'({$urandom, $urandom});
    jac_diff_exp0 = 6'($urandom);
    jac_diff_exp1 = 6'($urandom);
    nrm_norm = 48'({$urandom, $urandom});
    nrm_exp = 6'($urandom);
  endtask

  task automatic scramble_update_inputs();
    upd_inner_re = 48'({$urandom, $urandom});
    upd_inner_im = 48'({$urandom, $urandom});
    upd_tau_mag = 18'($urandom);
    upd_tau_exp = 10'($urandom);
    upd_exp_inner = 8'($urandom);
    upd_exp_base = 8'($urandom);
  endtask

  // ==========================================================================
  // Held outputs
  // ==========================================================================

  // From its done pulse to its next start, an operation's outputs must not move.
  // The values seen at done are kept, not the model's.
  logic              hh_held = 1'b0;
  logic              jac_held = 1'b0;
  logic              nrm_held = 1'b0;
  logic              upd_held = 1'b0;
  logic [59:0]         hh_last;
  logic [109:0]        jac_last;
  logic [19:0]         nrm_last;
  logic [35:0]         upd_last;

  always @(negedge clk) begin
    if (hh_held && !hh_start) begin
      check("hh", -1, "held", 64'({hh_v0_re, hh_v0_im, hh_tau_mag, hh_tau_exp}), 64'(hh_last));
    end
    if (jac_held && !jac_start) begin
      check("jac", -1, "held pair 0", 64'({jac_rotate0, jac_cos0, jac_sin_re0, jac_sin_im0, jac_sin_exp0}),
            64'(jac_last[109:55]));
      check("jac", -1, "held pair 1", 64'({jac_rotate1, jac_cos1, jac_sin_re1, jac_sin_im1, jac_sin_exp1}),
            64'(jac_last[54:0]));
    end
    if (nrm_held && !nrm_start) begin
      check("nrm", -1, "held", 64'({nrm_scale, nrm_shift, nrm_zero}), 64'(nrm_last));
    end
    if (upd_held && !upd_done) begin
      check("upd", -1, "held", 64'({upd_scalar_re, upd_scalar_im, upd_shift}), 64'(upd_last));
    end
  end

  // A done pulse lasts one cycle and only follows a start
  int starts [3] = '{0, 0, 0};
  int dones [3] = '{0, 0, 0};

  always @(posedge clk) begin
    if (rst_n) begin
      starts[0] += int'(hh_start);
      starts[1] += int'(jac_start);
      starts[2] += int'(nrm_start);
      if (hh_done && dones[0] >= starts[0]) begin
        errors++;
        $display("ERROR hh_done without a start at cycle %0d", cycle);
      end
      dones[0] += int'(hh_done);
      if (jac_done && dones[1] >= starts[1]) begin
        errors++;
        $display("ERROR jac_done without a start at cycle %0d", cycle);
      end
      dones[1] += int'(jac_done);
      if (nrm_done && dones[2] >= starts[2]) begin
        errors++;
        $display("ERROR nrm_done without a start at cycle %0d", cycle);
      end
      dones[2] += int'(nrm_done);
    end
  end

  // ==========================================================================
  // Householder, Jacobi and normalization, one at a time
  // ==========================================================================

  task automatic run_hh(int index, logic [HH_BITS-1:0] record);
    logic [15:0] v0_re;
    logic [15:0] v0_im;
    logic [17:0] tau_mag;
    logic [9:0]  tau_exp;
    int          started;
    {hh_norm, hh_pivot_re, hh_pivot_im, hh_exp_x, hh_exp_col, v0_re, v0_im, tau_mag, tau_exp} = record;
    hh_start = 1'b1;
    hh_held = 1'b0;
    started = cycle;
    @(negedge clk);
    hh_start = 1'b0;
    scramble_engine_inputs();
    while (!hh_done) begin
      @(negedge clk);
    end
    note_latency("hh", cycle - started, HH_LIMIT);
    check("hh", index, "v0_re", 64'($unsigned(hh_v0_re)), 64'($unsigned(v0_re)));
    check("hh", index, "v0_im", 64'($unsigned(hh_v0_im)), 64'($unsigned(v0_im)));
    check("hh", index, "tau_mag", 64'($unsigned(hh_tau_mag)), 64'($unsigned(tau_mag)));
    check("hh", index, "tau_exp", 64'($unsigned(hh_tau_exp)), 64'($unsigned(tau_exp)));
    compared["hh"]++;
    hh_last = {hh_v0_re, hh_v0_im, hh_tau_mag, hh_tau_exp};
    hh_held = 1'b1;
  endtask

  task automatic run_jac(int index, logic [JAC_BITS-1:0] record);
    logic [54:0] want0;
    logic [54:0] want1;
    int          started;
    {jac_norm_p0, jac_norm_q0, jac_cross_re0, jac_cross_im0,
     jac_norm_p1, jac_norm_q1, jac_cross_re1, jac_cross_im1, jac_eps,
     jac_diff0, jac_diff_exp0, jac_diff1, jac_diff_exp1, want0, want1} = record;
    jac_start = 1'b1;
    jac_held = 1'b0;
    started = cycle;
    @(negedge clk);
    jac_start = 1'b0;
    scramble_engine_inputs();
    while (!jac_done) begin
      @(negedge clk);
    end
    note_latency("jac", cycle - started, JAC_LIMIT);
    check("jac", index, "rotate0", 64'($unsigned(jac_rotate0)), 64'($unsigned(want0[54])));
    check("jac", index, "cos0", 64'($unsigned(jac_cos0)), 64'($unsigned(want0[53:38])));
    check("jac", index, "sin_re0", 64'($unsigned(jac_sin_re0)), 64'($unsigned(want0[37:22])));
    check("jac", index, "sin_im0", 64'($unsigned(jac_sin_im0)), 64'($unsigned(want0[21:6])));
    check("jac", index, "sin_exp0", 64'($unsigned(jac_sin_exp0)), 64'($unsigned(want0[5:0])));
    check("jac", index, "rotate1", 64'($unsigned(jac_rotate1)), 64'($unsigned(want1[54])));
    check("jac", index, "cos1", 64'($unsigned(jac_cos1)), 64'($unsigned(want1[53:38])));
    check("jac", index, "sin_re1", 64'($unsigned(jac_sin_re1)), 64'($unsigned(want1[37:22])));
    check("jac", index, "sin_im1", 64'($unsigned(jac_sin_im1)), 64'($unsigned(want1[21:6])));
    check("jac", index, "sin_exp1", 64'($unsigned(jac_sin_exp1)), 64'($unsigned(want1[5:0])));
    compared["jac"]++;
    jac_last = {jac_rotate0, jac_cos0, jac_sin_re0, jac_sin_im0, jac_sin_exp0,
                jac_rotate1, jac_cos1, jac_sin_re1, jac_sin_im1, jac_sin_exp1};
    jac_held = 1'b1;
  endtask

  task automatic run_nrm(int index, logic [NRM_BITS-1:0] record);
    logic [14:0] scale;
    logic [3:0]  shift;
    logic        zero;
    int          started;
    {nrm_norm, nrm_exp, scale, shift, zero} = record;
    nrm_start = 1'b1;
    nrm_held = 1'b0;
    started = cycle;
    @(negedge clk);
    nrm_start = 1'b0;
    scramble_engine_inputs();
    while (!nrm_done) begin
      @(negedge clk);
    end
    note_latency("nrm", cycle - started, NRM_LIMIT);
    check("nrm", index, "scale", 64'($unsigned(nrm_scale)), 64'($unsigned(scale)));
    check("nrm", index, "shift", 64'($unsigned(nrm_shift)), 64'($unsigned(shift)));
    check("nrm", index, "zero", 64'($unsigned(nrm_zero)), 64'($unsigned(zero)));
    compared["nrm"]++;
    nrm_last = {nrm_scale, nrm_shift, nrm_zero};
    nrm_held = 1'b1;
  endtask

  // The next start goes in the done cycle or a few cycles later
  task automatic engine_gap();
    int wait_cycles;
    wait_cycles = ($urandom % 4 == 0) ? int'($urandom % 4) : 0;
    repeat (wait_cycles) begin
      @(negedge clk);
    end
  endtask

  task automatic engine_stream();
    int                  hh_file;
    int                  jac_file;
    int                  nrm_file;
    int                  index [3];
    logic [HH_BITS-1:0]  hh_record;
    logic [JAC_BITS-1:0] jac_record;
    logic [NRM_BITS-1:0] nrm_record;
    logic [2:0]          open;
    hh_file = $fopen({vector_dir, "/hh.hex"}, "r");
    jac_file = $fopen({vector_dir, "/jac.hex"}, "r");
    nrm_file = $fopen({vector_dir, "/nrm.hex"}, "r");
    if (hh_file == 0 || jac_file == 0 || nrm_file == 0) begin
      $fatal(1, "vectors missing in %s", vector_dir);
    end
    index = '{0, 0, 0};
    open = 3'b111;
    while (open != 3'b000) begin
      case ($urandom % 3)
        0: begin
          if (open[0] && $fscanf(hh_file, "%h\n", hh_record) == 1) begin
            run_hh(index[0], hh_record);
            index[0]++;
            engine_gap();
          end else begin
            open[0] = 1'b0;
          end
        end
        1: begin
          if (open[1] && $fscanf(jac_file, "%h\n", jac_record) == 1) begin
            run_jac(index[1], jac_record);
            index[1]++;
            engine_gap();
          end else begin
            open[1] = 1'b0;
          end
        end
        default: begin
          if (open[2] && $fscanf(nrm_file, "%h\n", nrm_record) == 1) begin
            run_nrm(index[2], nrm_record);
            index[2]++;
            engine_gap();
          end else begin
            open[2] = 1'b0;
          end
        end
      endcase
    end
    $fclose(hh_file);
    $fclose(jac_file);
    $fclose(nrm_file);
  endtask

  // ==========================================================================
  // Update scalar, pipelined beside the others
  // ==========================================================================

  logic [UPD_BITS-1:0] upd_queue [$];
  int                  upd_started [$];
  int                  upd_index [$];

  // Every second cycle in bursts, with gaps between bursts
  task automatic update_stream();
    int                  upd_file;
    int                  index;
    logic [UPD_BITS-1:0] record;
    logic [35:0]         outputs;
    upd_file = $fopen({vector_dir, "/upd.hex"}, "r");
    if (upd_file == 0) begin
      $fatal(1, "vectors missing in %s", vector_dir);
    end
    index = 0;
    while ($fscanf(upd_file, "%h\n", record) == 1) begin
      {upd_inner_re, upd_inner_im, upd_tau_mag, upd_tau_exp, upd_exp_inner, upd_exp_base, outputs} = record;
      upd_start = 1'b1;
      upd_queue.push_back(record);
      upd_started.push_back(cycle);
      upd_index.push_back(index);
      index++;
      @(negedge clk);
      upd_start = 1'b0;
      scramble_update_inputs();
      if ($urandom % 8 == 0) begin
        repeat ($urandom % 10) begin
          @(negedge clk);
        end
      end
      @(negedge clk);
    end
    $fclose(upd_file);
    while (upd_queue.size() != 0) begin
      @(negedge clk);
    end
  endtask

  always @(negedge clk) begin
    logic [UPD_BITS-1:0] record;
    logic [15:0]         scalar_re;
    logic [15:0]         scalar_im;
    logic [3:0]          shift;
    int                  index;
    if (rst_n && upd_done) begin
      if (upd_queue.size() == 0) begin
        errors++;
        $display("ERROR upd_done without a start at cycle %0d", cycle);
      end else begin
        record = upd_queue.pop_front();
        index = upd_index.pop_front();
        note_latency("upd", cycle - upd_started.pop_front(), UPD_LIMIT);
        {scalar_re, scalar_im, shift} = record[35:0];
        check("upd", index, "scalar_re", 64'($unsigned(upd_scalar_re)), 64'($unsigned(scalar_re)));
        check("upd", index, "scalar_im", 64'($unsigned(upd_scalar_im)), 64'($unsigned(scalar_im)));
        check("upd", index, "shift", 64'($unsigned(upd_shift)), 64'($unsigned(shift)));
        compared["upd"]++;
        upd_last = {upd_scalar_re, upd_scalar_im, upd_shift};
        upd_held = 1'b1;
      end
    end
  end

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    if (!$value$plusargs("vectors=%s", vector_dir)) begin
      vector_dir = "build/normrot";
    end
    scramble_engine_inputs();
    scramble_update_inputs();
    repeat (4) begin
      @(negedge clk);
    end
    rst_n = 1'b1;
    @(negedge clk);

    fork
      engine_stream();
      update_stream();
    join

    repeat (4) begin
      @(negedge clk);
    end
    foreach (compared[kind]) begin
      $display("RESULT %-3s %6d cases compared, latency %0d to %0d cycles",
               kind, compared[kind], latency_min[kind], latency_max[kind]);
    end
    if (errors != 0) begin
      $display("FAIL %0d mismatches", errors);
      $fatal(1, "tile_normrot bench failed");
    end
    $display("PASS");
    $finish;
  end

endmodule
