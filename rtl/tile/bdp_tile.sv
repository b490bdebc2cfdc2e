// ============================================================================
// bdp_tile.sv : precoder tile, one job at a time
// ============================================================================

module bdp_tile
  import bdp_pkg::*;
(
  input  logic                 core_clk,
  input  logic                 rst_n,

  input  logic                 job_start,
  input  logic [1:0]           job_user,
  input  logic [15:0]          job_eps,
  input  logic [2:0]           job_max_sweeps,
  output logic                 job_busy,
  output logic                 job_done,
  output logic [2:0]           job_sweeps,
  output logic                 job_sat,

  output logic                 mem_ce,
  output logic                 mem_we,
  output logic [ADDR_BITS-1:0] mem_addr,
  output logic [WORD_BITS-1:0] mem_wdata,
  input  logic [WORD_BITS-1:0] mem_rdata,

  input  logic                 scan_en,
  input  logic                 test_mode,
  input  logic [1:0]           scan_in,
  output logic [1:0]           scan_out
);

  logic clk;

  assign clk = core_clk;

  // Chains are stitched after placement
  assign scan_out = 2'b00;

  // ==========================================================================
  // Job port registers
  // ==========================================================================

  logic        start_q;
  logic [1:0]  user_q;
  logic [15:0] eps_q;
  logic [2:0]  max_sweeps_q;
  logic        finish;
  logic [2:0]  sweeps;
  logic        saturated;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_q    <= 1'b0;
      job_busy   <= 1'b0;
      job_done   <= 1'b0;
      job_sweeps <= '0;
      job_sat    <= 1'b0;
    end else begin
      start_q  <= job_start & ~job_busy;
      job_done <= finish;
      if (job_start) begin
        job_busy <= 1'b1;
      end else if (finish) begin
        job_busy <= 1'b0;
      end
      if (finish) begin
        job_sweeps <= sweeps;
        job_sat    <= saturated;
      end
    end
  end

  always_ff @(posedge clk) begin
    user_q       <= job_user;
    eps_q        <= job_eps;
    max_sweeps_q <= job_max_sweeps;
  end

  // ==========================================================================
  // Sequencer
  // ==========================================================================

  logic                       read_request;
  logic [ADDR_BITS-1:0]       read_addr;
  logic                       write_request;
  logic [ADDR_BITS-1:0]       write_addr;
  logic [WORD_BITS-1:0]       read_word;

  logic [2:0]                 buf_read_word;
  logic                       buf_write_enable [BUFFERS];
  logic [2:0]                 buf_write_word [BUFFERS];
  logic [LANES-1:0]           buf_write_lanes [BUFFERS];
  logic [WORD_BITS-1:0]       buf_write_data [BUFFERS];
  logic [WORD_BITS-1:0]       buf_read_data [BUFFERS];

  logic [2:0]                 sel_a;
  logic [2:0]                 sel_b;
  logic [2:0]                 sel_e;
  logic [2*ELEM_BITS-1:0]     broadcast;
  logic                       m1_conj_e;
  logic                       m1_conj_a;
  logic                       m1_conj_b;
  logic                       m1_negate;
  logic [4:0]                 w1_e_shift;
  logic [1:0]                 w1_x_sel;
  logic [4:0]                 w1_y_shift;
  logic                       w1_y_right;
  logic                       w1_y_invert;
  logic                       w2_carry;
  logic                       w2_guard;
  logic                       lane_enable;
  logic                       lane_clk;

  logic [1:0]                 acc_enable;
  logic                       acc_clear_early;
  logic signed [ACC_BITS-1:0] acc_re [2];
  logic signed [ACC_BITS-1:0] acc_im [2];
  logic                       acc_sat;
  logic                       result_valid;
  logic [WORD_BITS-1:0]       result_word;
  logic                       result_sat;

  logic                       norm_add;
  logic [LANES-1:0]           norm_mask;
  logic [1:0]                 norm_index;
  logic                       norm_clear;
  logic                       norm_last;
  logic [NORM_BITS-1:0]       norm [BUFFERS];
  logic                       norm_done;

  logic                       hh_start;
  logic [47:0]                hh_norm;
  logic signed [15:0]         hh_pivot_re;
  logic signed [15:0]         hh_pivot_im;
  logic signed [5:0]          hh_exp_x;
  logic signed [5:0]          hh_exp_col;
  logic                       hh_done;
  logic signed [15:0]         hh_v0_re;
  logic signed [15:0]         hh_v0_im;
  logic [17:0]                hh_tau_mag;
  logic signed [9:0]          hh_tau_exp;
  logic                       upd_start;
  logic signed [47:0]         upd_inner_re;
  logic signed [47:0]         upd_inner_im;
  logic [17:0]                upd_tau_mag;
  logic signed [9:0]          upd_tau_exp;
  logic signed [7:0]          upd_exp_inner;
  logic signed [7:0]          upd_exp_base;
  logic                       upd_done;
  logic signed [15:0]         upd_scalar_re;
  logic signed [15:0]         upd_scalar_im;
  logic [3:0]                 upd_shift;
  logic                       jac_start;
  logic [47:0]                jac_norm_p0;
  logic [47:0]                jac_norm_q0;
  logic signed [47:0]         jac_cross_re0;
  logic signed [47:0]         jac_cross_im0;
  logic [47:0]                jac_norm_p1;
  logic [47:0]                jac_norm_q1;
  logic signed [47:0]         jac_cross_re1;
  logic signed [47:0]         jac_cross_im1;
  logic [15:0]                jac_eps;
  logic signed [47:0]         jac_diff0;
  logic signed [47:0]         jac_diff1;
  logic signed [5:0]          jac_diff_exp0;
  logic signed [5:0]          jac_diff_exp1;
  logic                       jac_done;
  logic                       jac_rotate0;
  logic signed [15:0]         jac_cos0;
  logic signed [15:0]         jac_sin_re0;
  logic signed [15:0]         jac_sin_im0;
  logic                       jac_rotate1;
  logic signed [15:0]         jac_cos1;
  logic signed [15:0]         jac_sin_re1;
  logic signed [15:0]         jac_sin_im1;
  logic signed [5:0]          jac_sin_exp0;
  logic signed [5:0]          jac_sin_exp1;
  logic                       nrm_start;
  logic [47:0]                nrm_norm;
  logic signed [5:0]          nrm_exp;
  logic                       nrm_done;
  logic [14:0]                nrm_scale;
  logic [3:0]                 nrm_shift;
  logic                       nrm_zero;

  tile_seq u_seq (
    .clk              (clk),
    .lane_clk         (lane_clk),
    .rst_n            (rst_n),
    .start            (start_q),
    .user             (user_q),
    .eps              (eps_q),
    .max_sweeps       (max_sweeps_q),
    .finish           (finish),
    .sweeps           (sweeps),
    .saturated        (saturated),
    .read_request     (read_request),
    .read_addr        (read_addr),
    .write_request    (write_request),
    .write_addr       (write_addr),
    .read_word        (read_word),
    .buf_read_word    (buf_read_word),
    .buf_write_enable (buf_write_enable),
    .buf_write_word   (buf_write_word),
    .buf_write_lanes  (buf_write_lanes),
    .buf_write_data   (buf_write_data),
    .sel_a            (sel_a),
    .sel_b            (sel_b),
    .sel_e            (sel_e),
    .broadcast        (broadcast),
    .m1_conj_e        (m1_conj_e),
    .m1_conj_a        (m1_conj_a),
    .m1_conj_b        (m1_conj_b),
    .m1_negate        (m1_negate),
    .w1_e_shift       (w1_e_shift),
    .w1_x_sel         (w1_x_sel),
    .w1_y_shift       (w1_y_shift),
    .w1_y_right       (w1_y_right),
    .w1_y_invert      (w1_y_invert),
    .w2_carry         (w2_carry),
    .w2_guard         (w2_guard),
    .lane_enable      (lane_enable),
    .acc_enable       (acc_enable),
    .acc_clear_early  (acc_clear_early),
    .acc_re           (acc_re),
    .acc_im           (acc_im),
    .acc_sat          (acc_sat),
    .result_valid     (result_valid),
    .result_word      (result_word),
    .result_sat       (result_sat),
    .norm_add         (norm_add),
    .norm_mask        (norm_mask),
    .norm_index       (norm_index),
    .norm_clear       (norm_clear),
    .norm_last        (norm_last),
    .norm             (norm),
    .norm_done        (norm_done),
    .hh_start         (hh_start),
    .hh_norm          (hh_norm),
    .hh_pivot_re      (hh_pivot_re),
    .hh_pivot_im      (hh_pivot_im),
    .hh_exp_x         (hh_exp_x),
    .hh_exp_col       (hh_exp_col),
    .hh_done          (hh_done),
    .hh_v0_re         (hh_v0_re),
    .hh_v0_im         (hh_v0_im),
    .hh_tau_mag       (hh_tau_mag),
    .hh_tau_exp       (hh_tau_exp),
    .upd_start        (upd_start),
    .upd_inner_re     (upd_inner_re),
    .upd_inner_im     (upd_inner_im),
    .upd_tau_mag      (upd_tau_mag),
    .upd_tau_exp      (upd_tau_exp),
    .upd_exp_inner    (upd_exp_inner),
    .upd_exp_base     (upd_exp_base),
    .upd_done         (upd_done),
    .upd_scalar_re    (upd_scalar_re),
    .upd_scalar_im    (upd_scalar_im),
    .upd_shift        (upd_shift),
    .jac_start        (jac_start),
    .jac_norm_p0      (jac_norm_p0),
    .jac_norm_q0      (jac_norm_q0),
    .jac_cross_re0    (jac_cross_re0),
    .jac_cross_im0    (jac_cross_im0),
    .jac_norm_p1      (jac_norm_p1),
    .jac_norm_q1      (jac_norm_q1),
    .jac_cross_re1    (jac_cross_re1),
    .jac_cross_im1    (jac_cross_im1),
    .jac_eps          (jac_eps),
    .jac_diff0        (jac_diff0),
    .jac_diff1        (jac_diff1),
    .jac_diff_exp0    (jac_diff_exp0),
    .jac_diff_exp1    (jac_diff_exp1),
    .jac_done         (jac_done),
    .jac_rotate0      (jac_rotate0),
    .jac_cos0         (jac_cos0),
    .jac_sin_re0      (jac_sin_re0),
    .jac_sin_im0      (jac_sin_im0),
    .jac_rotate1      (jac_rotate1),
    .jac_cos1         (jac_cos1),
    .jac_sin_re1      (jac_sin_re1),
    .jac_sin_im1      (jac_sin_im1),
    .jac_sin_exp0     (jac_sin_exp0),
    .jac_sin_exp1     (jac_sin_exp1),
    .nrm_start        (nrm_start),
    .nrm_norm         (nrm_norm),
    .nrm_exp          (nrm_exp),
    .nrm_done         (nrm_done),
    .nrm_scale        (nrm_scale),
    .nrm_shift        (nrm_shift),
    .nrm_zero         (nrm_zero)
  );

  // ==========================================================================
  // SRAM port
  // ==========================================================================

  tile_memif u_memif (
    .clk           (clk),
    .rst_n         (rst_n),
    .read_request  (read_request),
    .read_addr     (read_addr),
    .write_request (write_request),
    .write_addr    (write_addr),
    .write_data    (result_word),
    .read_data     (read_word),
    .mem_ce        (mem_ce),
    .mem_we        (mem_we),
    .mem_addr      (mem_addr),
    .mem_wdata     (mem_wdata),
    .mem_rdata     (mem_rdata)
  );

  // ==========================================================================
  // Buffers: two column buffers and two reflector buffers
  // ==========================================================================

  // Jacobi keeps the projection column l in buffer l.
  for (genvar index = 0; index < 2; index++) begin : g_colbuf
    tile_colbuf u_colbuf (
      .clk          (clk),
      .scan_en      (scan_en),
      .write_enable (buf_write_enable[index]),
      .write_word   (buf_write_word[index]),
      .write_data   (buf_write_data[index]),
      .read_word    (buf_read_word),
      .read_data    (buf_read_data[index])
    );
  end

  for (genvar index = 2; index < BUFFERS; index++) begin : g_refbuf
    tile_refbuf u_refbuf (
      .clk          (clk),
      .scan_en      (scan_en),
      .write_enable (buf_write_enable[index]),
      .write_word   (buf_write_word[index]),
      .write_lanes  (buf_write_lanes[index]),
      .write_data   (buf_write_data[index]),
      .read_word    (buf_read_word),
      .read_data    (buf_read_data[index])
    );
  end

  // ==========================================================================
  // Lanes
  // ==========================================================================

  logic signed [PRODUCT_BITS-1:0] product_re [LANES];
  logic signed [PRODUCT_BITS-1:0] product_im [LANES];
  logic signed [WIDE_BITS-1:0]    wide_re [LANES];
  logic signed [WIDE_BITS-1:0]    wide_im [LANES];

  // The lanes and the sequencer's lane pipeline stop while no lane field
  // is in flight
  clock_gate u_lane_gate (
    .clk         (clk),
    .enable      (lane_enable),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane

    logic [2*ELEM_BITS-1:0] lane_buf [BUFFERS];

    for (genvar index = 0; index < BUFFERS; index++) begin : g_source
      assign lane_buf[index] = buf_read_data[index][32*lane +: 32];
    end

    tile_lane u_lane (
      .clk         (lane_clk),
      .buf_value   (lane_buf),
      .read_value  (read_word[32*lane +: 32]),
      .broadcast   (broadcast),
      .sel_a       (sel_a),
      .sel_b       (sel_b),
      .sel_e       (sel_e),
      .m1_conj_e   (m1_conj_e),
      .m1_conj_a   (m1_conj_a),
      .m1_conj_b   (m1_conj_b),
      .m1_negate   (m1_negate),
      .w1_e_shift  (w1_e_shift),
      .w1_x_sel    (w1_x_sel),
      .w1_y_shift  (w1_y_shift),
      .w1_y_right  (w1_y_right),
      .w1_y_invert (w1_y_invert),
      .w2_carry    (w2_carry),
      .w2_guard    (w2_guard),
      .product_re  (product_re[lane]),
      .product_im  (product_im[lane]),
      .wide_re     (wide_re[lane]),
      .wide_im     (wide_im[lane])
    );

    // Idle fields give zero products and sums, so a lane may stop only there
    always_ff @(posedge clk) begin
      if (rst_n && !lane_enable) begin
        assert (product_re[lane] == '0 && product_im[lane] == '0
                && wide_re[lane] == '0 && wide_im[lane] == '0);
      end
    end

  end

  // ==========================================================================
  // Accumulators, write-back, norms
  // ==========================================================================

  tile_acc u_acc (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .product_re      (product_re),
    .product_im      (product_im),
    .acc_enable      (acc_enable),
    .acc_clear_early (acc_clear_early),
    .acc_re          (acc_re),
    .acc_im          (acc_im),
    .sat_event       (acc_sat)
  );

  tile_wb u_wb (
    .clk       (clk),
    .rst_n     (rst_n),
    .valid     (result_valid),
    .wide_re   (wide_re),
    .wide_im   (wide_im),
    .word      (result_word),
    .sat_event (result_sat)
  );

  tile_norms u_norms (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .word      (result_word),
    .valid     (norm_add),
    .lane_mask (norm_mask),
    .index     (norm_index),
    .clear     (norm_clear),
    .last      (norm_last),
    .norm      (norm),
    .done      (norm_done)
  );

  // ==========================================================================
  // Norm and rotation unit
  // ==========================================================================

  tile_normrot u_normrot (
    .clk           (clk),
    .rst_n         (rst_n),
    .hh_start      (hh_start),
    .hh_norm       (hh_norm),
    .hh_pivot_re   (hh_pivot_re),
    .hh_pivot_im   (hh_pivot_im),
    .hh_exp_x      (hh_exp_x),
    .hh_exp_col    (hh_exp_col),
    .hh_done       (hh_done),
    .hh_v0_re      (hh_v0_re),
    .hh_v0_im      (hh_v0_im),
    .hh_tau_mag    (hh_tau_mag),
    .hh_tau_exp    (hh_tau_exp),
    .upd_start     (upd_start),
    .upd_inner_re  (upd_inner_re),
    .upd_inner_im  (upd_inner_im),
    .upd_tau_mag   (upd_tau_mag),
    .upd_tau_exp   (upd_tau_exp),
    .upd_exp_inner (upd_exp_inner),
    .upd_exp_base  (upd_exp_base),
    .upd_done      (upd_done),
    .upd_scalar_re (upd_scalar_re),
    .upd_scalar_im (upd_scalar_im),
    .upd_shift     (upd_shift),
    .jac_start     (jac_start),
    .jac_norm_p0   (jac_norm_p0),
    .jac_norm_q0   (jac_norm_q0),
    .jac_cross_re0 (jac_cross_re0),
    .jac_cross_im0 (jac_cross_im0),
    .jac_norm_p1   (jac_norm_p1),
    .jac_norm_q1   (jac_norm_q1),
    .jac_cross_re1 (jac_cross_re1),
    .jac_cross_im1 (jac_cross_im1),
    .jac_eps       (jac_eps),
    .jac_diff0     (jac_diff0),
    .jac_diff1     (jac_diff1),
    .jac_diff_exp0 (jac_diff_exp0),
    .jac_diff_exp1 (jac_diff_exp1),
    .jac_done      (jac_done),
    .jac_rotate0   (jac_rotate0),
    .jac_cos0      (jac_cos0),
    .jac_sin_re0   (jac_sin_re0),
    .jac_sin_im0   (jac_sin_im0),
    .jac_rotate1   (jac_rotate1),
    .jac_cos1      (jac_cos1),
    .jac_sin_re1   (jac_sin_re1),
    .jac_sin_im1   (jac_sin_im1),
    .jac_sin_exp0  (jac_sin_exp0),
    .jac_sin_exp1  (jac_sin_exp1),
    .nrm_start     (nrm_start),
    .nrm_norm      (nrm_norm),
    .nrm_exp       (nrm_exp),
    .nrm_done      (nrm_done),
    .nrm_scale     (nrm_scale),
    .nrm_shift     (nrm_shift),
    .nrm_zero      (nrm_zero)
  );

endmodule
