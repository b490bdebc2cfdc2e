// ============================================================================
// tile_normrot.sv : norms, reflector and rotation parameters
// ============================================================================

module tile_normrot (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               hh_start,
  input  logic [47:0]        hh_norm,
  input  logic signed [15:0] hh_pivot_re,
  input  logic signed [15:0] hh_pivot_im,
  input  logic signed [5:0]  hh_exp_x,
  input  logic signed [5:0]  hh_exp_col,
  output logic               hh_done,
  output logic signed [15:0] hh_v0_re,
  output logic signed [15:0] hh_v0_im,
  output logic [17:0]        hh_tau_mag,
  output logic signed [9:0]  hh_tau_exp,
  input  logic               upd_start,
  input  logic signed [47:0] upd_inner_re,
  input  logic signed [47:0] upd_inner_im,
  input  logic [17:0]        upd_tau_mag,
  input  logic signed [9:0]  upd_tau_exp,
  input  logic signed [7:0]  upd_exp_inner,
  input  logic signed [7:0]  upd_exp_base,
  output logic               upd_done,
  output logic signed [15:0] upd_scalar_re,
  output logic signed [15:0] upd_scalar_im,
  output logic [3:0]         upd_shift,
  input  logic               jac_start,
  input  logic [47:0]        jac_norm_p0,
  input  logic [47:0]        jac_norm_q0,
  input  logic signed [47:0] jac_cross_re0,
  input  logic signed [47:0] jac_cross_im0,
  input  logic [47:0]        jac_norm_p1,
  input  logic [47:0]        jac_norm_q1,
  input  logic signed [47:0] jac_cross_re1,
  input  logic signed [47:0] jac_cross_im1,
  input  logic [15:0]        jac_eps,
  input  logic signed [47:0] jac_diff0,
  input  logic signed [47:0] jac_diff1,
  input  logic signed [5:0]  jac_diff_exp0,
  input  logic signed [5:0]  jac_diff_exp1,
  output logic               jac_done,
  output logic               jac_rotate0,
  output logic signed [15:0] jac_cos0,
  output logic signed [15:0] jac_sin_re0,
  output logic signed [15:0] jac_sin_im0,
  output logic               jac_rotate1,
  output logic signed [15:0] jac_cos1,
  output logic signed [15:0] jac_sin_re1,
  output logic signed [15:0] jac_sin_im1,
  output logic signed [5:0]  jac_sin_exp0,
  output logic signed [5:0]  jac_sin_exp1,
  input  logic               nrm_start,
  input  logic [47:0]        nrm_norm,
  input  logic signed [5:0]  nrm_exp,
  output logic               nrm_done,
  output logic [14:0]        nrm_scale,
  output logic [3:0]         nrm_shift,
  output logic               nrm_zero
);

  // ==========================================================================
  // Encodings
  // ==========================================================================

  localparam logic [1:0] OP_IDLE = 2'd0;
  localparam logic [1:0] OP_HH   = 2'd1;
  localparam logic [1:0] OP_JAC  = 2'd2;
  localparam logic [1:0] OP_NRM  = 2'd3;

  localparam logic [1:0] CONV_A_HEAD   = 2'd0;
  localparam logic [1:0] CONV_A_SQUARE = 2'd1;
  localparam logic [1:0] CONV_A_EPS    = 2'd2;
  localparam logic [1:0] CONV_A_DIFF   = 2'd3;

  localparam logic [1:0] CONV_B_ZERO = 2'd0;
  localparam logic [1:0] CONV_B_TAP  = 2'd1;
  localparam logic [1:0] CONV_B_MUL  = 2'd2;

  localparam logic [1:0] SIGN_OWN      = 2'd0;
  localparam logic [1:0] SIGN_PIVOT_RE = 2'd1;
  localparam logic [1:0] SIGN_PIVOT_IM = 2'd2;

  localparam logic [2:0] EXP_ZERO   = 3'd0;
  localparam logic [2:0] EXP_EPS    = 3'd2;
  localparam logic [2:0] EXP_DOUBLE = 3'd3;
  localparam logic [2:0] EXP_SINGLE = 3'd4;
  localparam logic [2:0] EXP_COLUMN = 3'd5;
  localparam logic [2:0] EXP_DIFF   = 3'd6;

  localparam logic [2:0] MUL_A_CONV = 3'd0;
  localparam logic [2:0] MUL_A_MUL  = 3'd1;
  localparam logic [2:0] MUL_A_CORR = 3'd2;
  localparam logic [2:0] MUL_A_FRAC = 3'd3;
  localparam logic [2:0] MUL_A_TAP  = 3'd4;
  localparam logic [2:0] MUL_A_X    = 3'd5;

  localparam logic [2:0] MUL_B_CONV  = 3'd0;
  localparam logic [2:0] MUL_B_MUL   = 3'd1;
  localparam logic [2:0] MUL_B_TABLE = 3'd2;
  localparam logic [2:0] MUL_B_SEED  = 3'd3;
  localparam logic [2:0] MUL_B_Y     = 3'd4;
  localparam logic [2:0] MUL_B_ADD   = 3'd5;
  localparam logic [2:0] MUL_B_TAP   = 3'd6;

  localparam logic [1:0] SEED_CONV = 2'd0;
  localparam logic [1:0] SEED_ADD  = 2'd1;
  localparam logic [1:0] SEED_MUL  = 2'd2;

  localparam logic [1:0] ADD_A_ONE  = 2'd0;
  localparam logic [1:0] ADD_A_X    = 2'd1;
  localparam logic [1:0] ADD_A_PREV = 2'd2;

  localparam int REGISTERS = 6;

  localparam logic [2:0] DEST_COS    = 3'd0;
  localparam logic [2:0] DEST_SIN_RE = 3'd1;
  localparam logic [2:0] DEST_SIN_IM = 3'd2;
  localparam logic [2:0] DEST_V0_RE  = 3'd3;
  localparam logic [2:0] DEST_V0_IM  = 3'd4;

  localparam logic [2:0] NONE = 3'd7;

  localparam logic [17:0]       ONE_MAG = 18'h20000;
  localparam logic signed [9:0] ONE_EXP = -10'sd17;

  localparam int SINE_EXP_MIN = -32;

  // ==========================================================================
  // Sequencer
  // ==========================================================================

  // The two Jacobi pairs alternate cycle by cycle (thread 0 and 1) through
  // the same program, one step every two cycles. Every unit has a latency of
  // two cycles, so a result is ready for the next step of its own pair.
  // Householder and normalization run on thread 0 alone.

  logic       any_start;
  logic [1:0] op_q;
  logic [5:0] count_q;
  logic [1:0] next_op;
  logic [5:0] next_count;
  logic       thread;
  logic       last;

  assign any_start = hh_start || jac_start || nrm_start;
  assign thread = count_q[0];
  assign next_count = any_start ? 6'd0 : count_q + 6'd1;

  always_comb begin
    if (!rst_n) begin
      next_op = OP_IDLE;
    end else if (any_start) begin
      next_op = hh_start ? OP_HH : jac_start ? OP_JAC : OP_NRM;
    end else if (last && thread) begin
      next_op = OP_IDLE;
    end else begin
      next_op = op_q;
    end
  end

  always_ff @(posedge clk) begin
    op_q <= next_op;
    if (!rst_n) begin
      count_q <= '0;
    end else begin
      count_q <= next_count;
    end
  end

  // ==========================================================================
  // Operand capture
  // ==========================================================================

  // The wide operands wait in a ring that turns once a cycle. Entry 2k+t
  // reaches the head in step k of thread t, and entry 2k+t+2 sits at the
  // tap.

  logic [47:0]       ring [8];
  logic              v0_insert;
  logic [15:0]       fix_value;
  logic [15:0]       pivot_abs_re;
  logic [15:0]       pivot_abs_im;
  logic [15:0]       eps_q;
  logic [47:0]       diff_q [2];
  logic signed [5:0] diff_exp_q [2];
  logic signed [5:0] exp_q;
  logic signed [5:0] exp_col_q;
  logic              pivot_sign_re_q;
  logic              pivot_sign_im_q;
  logic              pivot_zero_q;
  logic              norm_zero_q;

  assign pivot_abs_re = hh_pivot_re[15] ? 16'(-hh_pivot_re) : hh_pivot_re;
  assign pivot_abs_im = hh_pivot_im[15] ? 16'(-hh_pivot_im) : hh_pivot_im;

  always_ff @(posedge clk) begin
    if (any_start) begin
      ring[0] <= jac_start ? jac_cross_re0 : hh_start ? hh_norm : nrm_norm;
      ring[1] <= jac_cross_re1;
      ring[2] <= jac_start ? jac_cross_im0 : {32'b0, pivot_abs_re};
      ring[3] <= jac_cross_im1;
      ring[4] <= jac_start ? jac_norm_q0 : {32'b0, pivot_abs_im};
      ring[5] <= jac_norm_q1;
      ring[6] <= jac_norm_p0;
      ring[7] <= jac_norm_p1;
    end else begin
      for (int entry = 0; entry < 8; entry++) begin
        ring[entry] <= ring[(entry+1)%8];
      end
      // The rounded v0 magnitudes are put at the tap for their exact squares
      if (v0_insert) begin
        ring[2] <= {32'b0, fix_value};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (any_start) begin
      eps_q <= jac_eps;
      diff_q[0] <= jac_diff0;
      diff_q[1] <= jac_diff1;
      diff_exp_q[0] <= jac_diff_exp0;
      diff_exp_q[1] <= jac_diff_exp1;
      exp_q <= hh_start ? hh_exp_x : nrm_exp;
      exp_col_q <= hh_exp_col;
      pivot_sign_re_q <= hh_pivot_re[15];
      pivot_sign_im_q <= hh_pivot_im[15];
      pivot_zero_q <= hh_pivot_re == '0 && hh_pivot_im == '0;
      norm_zero_q <= hh_norm == '0;
    end
  end

  // ==========================================================================
  // Program
  // ==========================================================================

  logic [3:0] conv_a_pick;
  logic [1:0] conv_a_sel_d;
  logic [2:0] conv_b_pick;
  logic [1:0] conv_b_sel_d;
  logic       conv_subtract;
  logic       conv_subtract_d;
  logic       conv_signed;
  logic       conv_signed_d;
  logic [1:0] conv_sign_sel;
  logic [1:0] conv_sign_sel_d;
  logic [2:0] conv_exp_sel;
  logic [2:0] conv_exp_sel_d;
  logic [5:0] mul_a_pick;
  logic [2:0] mul_a_sel_d;
  logic [6:0] mul_b_pick;
  logic [2:0] mul_b_sel_d;
  logic       mul_exact;
  logic       mul_exact_d;
  logic       mul_correct;
  logic       mul_correct_d;
  logic       mul_recip;
  logic       mul_recip_d;
  logic       mul_refine;
  logic       mul_refine_d;
  logic [1:0] seed_src;
  logic [1:0] seed_src_d;
  logic       seed_recip;
  logic       seed_recip_d;
  logic       seed_sign_x;
  logic       seed_sign_x_d;
  logic [1:0] add_a_sel;
  logic [1:0] add_a_sel_d;
  logic       add_b_conv;
  logic       add_b_conv_d;
  logic       fix_issue;
  logic       fix_issue_d;
  logic [2:0] fix_dest;
  logic [2:0] fix_dest_d;
  logic [REGISTERS-1:0] read_x_pick;
  logic [2:0] read_x_d;
  logic [REGISTERS-1:0] read_y_pick;
  logic [2:0] read_y_d;
  logic [2:0] write_conv;
  logic [2:0] write_conv_d;
  logic [2:0] write_mul;
  logic [2:0] write_mul_d;
  logic [2:0] write_add;
  logic [2:0] write_add_d;
  logic       square_write;
  logic       square_write_d;
  logic       square_add;
  logic       square_add_d;
  logic       phase_one;
  logic       phase_one_d;
  logic       tau_write;
  logic       tau_write_d;
  logic       scale_write;
  logic       scale_write_d;
  logic       rotate_write;
  logic       rotate_write_d;
  logic       sine_write;
  logic       sine_write_d;
  logic       last_d;

  // Register use, Householder: 0 norm, total; 1 pivot re, phase re;
  // 2 pivot square, inverse, phase im; 3 inverse norm, pivot im; 4 norm
  // less pivot square.
  // Jacobi: 0 cross re, u re; 1 cross im, u im; 2 norm q, cross square,
  // sine; 3 norm product; 4 inverse, one plus, tangent; 5 zeta.
  always_comb begin
    conv_a_sel_d = CONV_A_HEAD;
    conv_b_sel_d = CONV_B_ZERO;
    conv_subtract_d = 1'b0;
    conv_signed_d = 1'b0;
    conv_sign_sel_d = SIGN_OWN;
    conv_exp_sel_d = EXP_ZERO;
    mul_a_sel_d = MUL_A_CONV;
    mul_b_sel_d = MUL_B_CONV;
    mul_exact_d = 1'b0;
    mul_correct_d = 1'b0;
    mul_recip_d = 1'b0;
    mul_refine_d = 1'b0;
    seed_src_d = SEED_CONV;
    seed_recip_d = 1'b0;
    seed_sign_x_d = 1'b0;
    add_a_sel_d = ADD_A_ONE;
    add_b_conv_d = 1'b0;
    fix_issue_d = 1'b0;
    fix_dest_d = DEST_COS;
    read_x_d = 3'd0;
    read_y_d = 3'd0;
    write_conv_d = NONE;
    write_mul_d = NONE;
    write_add_d = NONE;
    square_write_d = 1'b0;
    square_add_d = 1'b0;
    phase_one_d = 1'b0;
    tau_write_d = 1'b0;
    scale_write_d = 1'b0;
    rotate_write_d = 1'b0;
    sine_write_d = 1'b0;
    last_d = 1'b0;

    case ({next_op, next_count[5:1]})

      // ----------------------------------------------------------------------
      // Householder
      // ----------------------------------------------------------------------

      // norm, pivot re squared
      {OP_HH, 5'd0}: begin
        conv_exp_sel_d = EXP_DOUBLE;
        mul_a_sel_d = MUL_A_TAP;
        mul_b_sel_d = MUL_B_TAP;
        mul_exact_d = 1'b1;
      end

      // pivot re, pivot im squared, rsqrt of norm
      {OP_HH, 5'd1}: begin
        conv_sign_sel_d = SIGN_PIVOT_RE;
        conv_exp_sel_d = EXP_SINGLE;
        mul_a_sel_d = MUL_A_TAP;
        mul_b_sel_d = MUL_B_TAP;
        mul_exact_d = 1'b1;
        seed_src_d = SEED_CONV;
        write_conv_d = 3'd0;
        square_write_d = 1'b1;
      end

      // pivot square
      {OP_HH, 5'd2}: begin
        conv_a_sel_d = CONV_A_SQUARE;
        conv_b_sel_d = CONV_B_MUL;
        conv_exp_sel_d = EXP_DOUBLE;
        mul_a_sel_d = MUL_A_FRAC;
        mul_b_sel_d = MUL_B_TABLE;
        mul_correct_d = 1'b1;
        write_conv_d = 3'd1;
        square_add_d = 1'b1;
      end

      // norm less pivot square, rsqrt of pivot square
      {OP_HH, 5'd3}: begin
        conv_a_sel_d = CONV_A_SQUARE;
        conv_b_sel_d = CONV_B_TAP;
        conv_subtract_d = 1'b1;
        conv_exp_sel_d = EXP_DOUBLE;
        seed_src_d = SEED_CONV;
        mul_a_sel_d = MUL_A_CORR;
        mul_b_sel_d = MUL_B_SEED;
        mul_refine_d = 1'b1;
        write_conv_d = 3'd2;
      end

      {OP_HH, 5'd4}: begin
        mul_a_sel_d = MUL_A_FRAC;
        mul_b_sel_d = MUL_B_TABLE;
        mul_correct_d = 1'b1;
        write_conv_d = 3'd4;
        write_mul_d = 3'd3;
      end

      {OP_HH, 5'd5}: begin
        mul_a_sel_d = MUL_A_CORR;
        mul_b_sel_d = MUL_B_SEED;
        mul_refine_d = 1'b1;
      end

      // pivot magnitude, pivot im
      {OP_HH, 5'd6}: begin
        conv_sign_sel_d = SIGN_PIVOT_IM;
        conv_exp_sel_d = EXP_SINGLE;
        mul_a_sel_d = MUL_A_X;
        mul_b_sel_d = MUL_B_MUL;
        read_x_d = 3'd2;
        write_mul_d = 3'd2;
      end

      // length
      {OP_HH, 5'd7}: begin
        mul_a_sel_d = MUL_A_X;
        mul_b_sel_d = MUL_B_Y;
        read_x_d = 3'd0;
        read_y_d = 3'd3;
        write_conv_d = 3'd3;
      end

      // total, phase re
      {OP_HH, 5'd8}: begin
        add_a_sel_d = ADD_A_PREV;
        mul_a_sel_d = MUL_A_X;
        mul_b_sel_d = MUL_B_Y;
        read_x_d = 3'd1;
        read_y_d = 3'd2;
      end

      // phase im
      {OP_HH, 5'd9}: begin
        mul_a_sel_d = MUL_A_X;
        mul_b_sel_d = MUL_B_Y;
        read_x_d = 3'd3;
        read_y_d = 3'd2;
        write_add_d = 3'd0;
        write_mul_d = 3'd1;
        phase_one_d = 1'b1;
      end

      // v0 re
      {OP_HH, 5'd10}: begin
        mul_a_sel_d = MUL_A_X;
        mul_b_sel_d = MUL_B_Y;
        read_x_d = 3'd1;
        read_y_d = 3'd0;
        write_mul_d = 3'd2;
      end

      // v0 im
      {OP_HH, 5'd11}: begin
        mul_a_sel_d = MUL_A_X;
        mul_b_sel_d = MUL_B_Y;
        read_x_d = 3'd2;
        read_y_d = 3'd0;
        fix_issue_d = 1'b1;
        fix_dest_d = DEST_V0_RE;
      end

      // v0 re squared
      {OP_HH, 5'd12}: begin
        mul_a_sel_d = MUL_A_TAP;
        mul_b_sel_d = MUL_B_TAP;
        mul_exact_d = 1'b1;
        fix_issue_d = 1'b1;
        fix_dest_d = DEST_V0_IM;
      end

      // v0 im squared
      {OP_HH, 5'd13}: begin
        mul_a_sel_d = MUL_A_TAP;
        mul_b_sel_d = MUL_B_TAP;
        mul_exact_d = 1'b1;
        square_write_d = 1'b1;
      end

      // v0 square
      {OP_HH, 5'd14}: begin
        conv_a_sel_d = CONV_A_SQUARE;
        conv_b_sel_d = CONV_B_MUL;
        conv_exp_sel_d = EXP_COLUMN;
      end

      // squared norm of the reflector
      {OP_HH, 5'd15}: begin
        add_a_sel_d = ADD_A_X;
        add_b_conv_d = 1'b1;
        read_x_d = 3'd4;
      end

      // tau
      {OP_HH, 5'd16}: begin
        seed_src_d = SEED_ADD;
        seed_recip_d = 1'b1;
      end

      {OP_HH, 5'd17}: begin
        mul_a_sel_d = MUL_A_FRAC;
        mul_b_sel_d = MUL_B_TABLE;
        mul_correct_d = 1'b1;
        mul_recip_d = 1'b1;
      end

      {OP_HH, 5'd18}: begin
        mul_a_sel_d = MUL_A_CORR;
        mul_b_sel_d = MUL_B_SEED;
        mul_refine_d = 1'b1;
      end

      {OP_HH, 5'd19}: begin
        tau_write_d = 1'b1;
        last_d = 1'b1;
      end

      // ----------------------------------------------------------------------
      // Jacobi, both pairs
      // ----------------------------------------------------------------------

      // cross re
      {OP_JAC, 5'd0}: begin
        conv_signed_d = 1'b1;
      end

      // cross im, cross re squared
      {OP_JAC, 5'd1}: begin
        conv_signed_d = 1'b1;
        write_conv_d = 3'd0;
      end

      // norm q, cross im squared
      {OP_JAC, 5'd2}: begin
        write_conv_d = 3'd1;
      end

      // norm p, cross square
      {OP_JAC, 5'd3}: begin
        add_a_sel_d = ADD_A_PREV;
        write_conv_d = 3'd2;
      end

      // rsqrt of cross square, norm product
      {OP_JAC, 5'd4}: begin
        seed_src_d = SEED_ADD;
        mul_b_sel_d = MUL_B_Y;
        read_y_d = 3'd2;
        write_add_d = 3'd2;
      end

      {OP_JAC, 5'd5}: begin
        mul_a_sel_d = MUL_A_FRAC;
        mul_b_sel_d = MUL_B_TABLE;
        mul_correct_d = 1'b1;
        write_mul_d = 3'd3;
      end

      // norm difference
      {OP_JAC, 5'd6}: begin
        conv_a_sel_d = CONV_A_DIFF;
        conv_exp_sel_d = EXP_DIFF;
        mul_a_sel_d = MUL_A_CORR;
        mul_b_sel_d = MUL_B_SEED;
        mul_refine_d = 1'b1;
      end

      // zeta
      {OP_JAC, 5'd7}: begin
        mul_b_sel_d = MUL_B_MUL;
        write_mul_d = 3'd4;
      end

      // zeta squared
      {OP_JAC, 5'd8}: begin
        mul_a_sel_d = MUL_A_MUL;
        mul_b_sel_d = MUL_B_MUL;
        write_mul_d = 3'd5;
      end

      // one plus zeta squared, u re
      {OP_JAC, 5'd9}: begin
        mul_a_sel_d = MUL_A_X;
        mul_b_sel_d = MUL_B_Y;
        read_x_d = 3'd0;
        read_y_d = 3'd4;
      end

      // rsqrt of one plus, u im
      {OP_JAC, 5'd10}: begin
        seed_src_d = SEED_ADD;
        mul_a_sel_d = MUL_A_X;
        mul_b_sel_d = MUL_B_Y;
        read_x_d = 3'd1;
        read_y_d = 3'd4;
        write_add_d = 3'd4;
        write_mul_d = 3'd0;
      end

      {OP_JAC, 5'd11}: begin
        mul_a_sel_d = MUL_A_FRAC;
        mul_b_sel_d = MUL_B_TABLE;
        mul_correct_d = 1'b1;
        write_mul_d = 3'd1;
      end

      {OP_JAC, 5'd12}: begin
        mul_a_sel_d = MUL_A_CORR;
        mul_b_sel_d = MUL_B_SEED;
        mul_refine_d = 1'b1;
      end

      // root
      {OP_JAC, 5'd13}: begin
        mul_a_sel_d = MUL_A_X;
        mul_b_sel_d = MUL_B_MUL;
        read_x_d = 3'd4;
      end

      // abs zeta plus root
      {OP_JAC, 5'd14}: begin
        add_a_sel_d = ADD_A_X;
        read_x_d = 3'd5;
      end

      // tangent, signed as zeta
      {OP_JAC, 5'd15}: begin
        seed_src_d = SEED_ADD;
        seed_recip_d = 1'b1;
        seed_sign_x_d = 1'b1;
        read_x_d = 3'd5;
      end

      {OP_JAC, 5'd16}: begin
        mul_a_sel_d = MUL_A_FRAC;
        mul_b_sel_d = MUL_B_TABLE;
        mul_correct_d = 1'b1;
        mul_recip_d = 1'b1;
      end

      {OP_JAC, 5'd17}: begin
        mul_a_sel_d = MUL_A_CORR;
        mul_b_sel_d = MUL_B_SEED;
        mul_refine_d = 1'b1;
      end

      // tangent squared, eps
      {OP_JAC, 5'd18}: begin
        conv_a_sel_d = CONV_A_EPS;
        conv_exp_sel_d = EXP_EPS;
        mul_a_sel_d = MUL_A_MUL;
        mul_b_sel_d = MUL_B_MUL;
        write_mul_d = 3'd4;
      end

      // one plus tangent squared, eps squared
      {OP_JAC, 5'd19}: begin
        add_a_sel_d = ADD_A_ONE;
      end

      // cosine, threshold
      {OP_JAC, 5'd20}: begin
        seed_src_d = SEED_ADD;
        mul_a_sel_d = MUL_A_X;
        mul_b_sel_d = MUL_B_MUL;
        read_x_d = 3'd3;
      end

      // rotate decision
      {OP_JAC, 5'd21}: begin
        mul_a_sel_d = MUL_A_FRAC;
        mul_b_sel_d = MUL_B_TABLE;
        mul_correct_d = 1'b1;
        read_x_d = 3'd2;
        rotate_write_d = 1'b1;
      end

      {OP_JAC, 5'd22}: begin
        mul_a_sel_d = MUL_A_CORR;
        mul_b_sel_d = MUL_B_SEED;
        mul_refine_d = 1'b1;
      end

      // sine
      {OP_JAC, 5'd23}: begin
        mul_a_sel_d = MUL_A_MUL;
        mul_b_sel_d = MUL_B_Y;
        read_y_d = 3'd4;
        fix_issue_d = 1'b1;
        fix_dest_d = DEST_COS;
      end

      // sigma re
      {OP_JAC, 5'd24}: begin
        mul_a_sel_d = MUL_A_MUL;
        mul_b_sel_d = MUL_B_Y;
        read_y_d = 3'd0;
        write_mul_d = 3'd2;
        sine_write_d = 1'b1;
      end

      // sigma im
      {OP_JAC, 5'd25}: begin
        mul_a_sel_d = MUL_A_X;
        mul_b_sel_d = MUL_B_Y;
        read_x_d = 3'd1;
        read_y_d = 3'd2;
        fix_issue_d = 1'b1;
        fix_dest_d = DEST_SIN_RE;
      end

      {OP_JAC, 5'd26}: begin
        fix_issue_d = 1'b1;
        fix_dest_d = DEST_SIN_IM;
        last_d = 1'b1;
      end

      // ----------------------------------------------------------------------
      // Normalization
      // ----------------------------------------------------------------------

      {OP_NRM, 5'd0}: begin
        conv_exp_sel_d = EXP_DOUBLE;
      end

      {OP_NRM, 5'd1}: begin
        seed_src_d = SEED_CONV;
      end

      {OP_NRM, 5'd2}: begin
        mul_a_sel_d = MUL_A_FRAC;
        mul_b_sel_d = MUL_B_TABLE;
        mul_correct_d = 1'b1;
      end

      {OP_NRM, 5'd3}: begin
        mul_a_sel_d = MUL_A_CORR;
        mul_b_sel_d = MUL_B_SEED;
        mul_refine_d = 1'b1;
      end

      {OP_NRM, 5'd4}: begin
        scale_write_d = 1'b1;
        last_d = 1'b1;
      end

      default: begin
      end

    endcase
  end

  // The program word is decoded from the next step and registered, so that
  // the operand selects come straight from flops. Selects in front of the
  // multiplier and the converter are kept one-hot.
  always_ff @(posedge clk) begin
    conv_a_pick <= 4'b1 << conv_a_sel_d;
    conv_b_pick <= 3'b1 << conv_b_sel_d;
    conv_subtract <= conv_subtract_d;
    conv_signed <= conv_signed_d;
    conv_sign_sel <= conv_sign_sel_d;
    conv_exp_sel <= conv_exp_sel_d;
    mul_a_pick <= 6'b1 << mul_a_sel_d;
    mul_b_pick <= 7'b1 << mul_b_sel_d;
    mul_exact <= mul_exact_d;
    mul_correct <= mul_correct_d;
    mul_recip <= mul_recip_d;
    mul_refine <= mul_refine_d;
    seed_src <= seed_src_d;
    seed_recip <= seed_recip_d;
    seed_sign_x <= seed_sign_x_d;
    add_a_sel <= add_a_sel_d;
    add_b_conv <= add_b_conv_d;
    fix_issue <= fix_issue_d;
    fix_dest <= fix_dest_d;
    read_x_pick <= REGISTERS'(1) << read_x_d;
    read_y_pick <= REGISTERS'(1) << read_y_d;
    write_conv <= write_conv_d;
    write_mul <= write_mul_d;
    write_add <= write_add_d;
    square_write <= square_write_d;
    square_add <= square_add_d;
    phase_one <= phase_one_d;
    tau_write <= tau_write_d;
    scale_write <= scale_write_d;
    rotate_write <= rotate_write_d;
    sine_write <= sine_write_d;
    last <= last_d;
  end

  // ==========================================================================
  // Unit results
  // ==========================================================================

  logic              conv_sign;
  logic [17:0]       conv_mag;
  logic signed [9:0] conv_exp;

  logic [31:0]       mul_word;
  logic              mul_sign;
  logic [17:0]       mul_mag;
  logic signed [9:0] mul_exp;

  logic [18:0]       seed_fraction;
  logic [16:0]       seed_value;
  logic [16:0]       seed_late;
  logic              seed_late_sign;
  logic              seed_late_zero;
  logic signed [9:0] seed_late_exp;

  logic [17:0]       add_mag;
  logic signed [9:0] add_exp;

  // The multiplier word holds a float, a Newton correction or an exact square
  assign mul_sign = mul_word[28];
  assign mul_exp = mul_word[27:18];
  assign mul_mag = mul_word[17:0];

  // ==========================================================================
  // Register file
  // ==========================================================================

  // Each register is a pair that swaps every cycle, so the entry read in a
  // cycle always belongs to the thread of that cycle

  logic [17:0]       front_mag [REGISTERS];
  logic signed [9:0] front_exp [REGISTERS];
  logic              front_sign [REGISTERS];
  logic [17:0]       back_mag [REGISTERS];
  logic signed [9:0] back_exp [REGISTERS];
  logic              back_sign [REGISTERS];
  logic [17:0]       x_mag;
  logic signed [9:0] x_exp;
  logic              x_sign;
  logic [17:0]       y_mag;
  logic signed [9:0] y_exp;
  logic              y_sign;

  always_ff @(posedge clk) begin
    for (int index = 0; index < REGISTERS; index++) begin
      if (write_conv == 3'(index)) begin
        front_mag[index] <= conv_mag;
        front_exp[index] <= conv_exp;
        front_sign[index] <= conv_sign;
      end else if (write_mul == 3'(index) && phase_one && pivot_zero_q) begin
        front_mag[index] <= ONE_MAG;
        front_exp[index] <= ONE_EXP;
        front_sign[index] <= 1'b0;
      end else if (write_mul == 3'(index)) begin
        front_mag[index] <= mul_mag;
        front_exp[index] <= mul_exp;
        front_sign[index] <= mul_sign;
      end else if (write_add == 3'(index)) begin
        front_mag[index] <= add_mag;
        front_exp[index] <= add_exp;
        front_sign[index] <= 1'b0;
      end else begin
        front_mag[index] <= back_mag[index];
        front_exp[index] <= back_exp[index];
        front_sign[index] <= back_sign[index];
      end
      back_mag[index] <= front_mag[index];
      back_exp[index] <= front_exp[index];
      back_sign[index] <= front_sign[index];
    end
  end

  always_comb begin
    x_mag = '0;
    x_exp = '0;
    x_sign = 1'b0;
    y_mag = '0;
    y_exp = '0;
    y_sign = 1'b0;
    for (int index = 0; index < REGISTERS; index++) begin
      if (read_x_pick[index]) begin
        x_mag = x_mag | back_mag[index];
        x_exp = x_exp | back_exp[index];
        x_sign = x_sign | back_sign[index];
      end
      if (read_y_pick[index]) begin
        y_mag = y_mag | back_mag[index];
        y_exp = y_exp | back_exp[index];
        y_sign = y_sign | back_sign[index];
      end
    end
  end

  // Multiplier result of the previous step of the same thread
  logic [17:0]       prev_mag [2];
  logic signed [9:0] prev_exp [2];

  always_ff @(posedge clk) begin
    prev_mag[0] <= mul_mag;
    prev_exp[0] <= mul_exp;
    prev_mag[1] <= prev_mag[0];
    prev_exp[1] <= prev_exp[0];
  end

  // Exact squares, Householder only. The imaginary pivot square is added
  // in, because the norm less the whole pivot square is converted later.
  logic [31:0] square_q;

  always_ff @(posedge clk) begin
    if (square_write && !thread) begin
      square_q <= mul_word;
    end
    if (square_add && !thread) begin
      square_q <= square_q + mul_word;
    end
  end

  // ==========================================================================
  // Integer to float
  // ==========================================================================

  logic [48:0]       conv_a;
  logic [48:0]       conv_b;
  logic signed [9:0] conv_offset;
  logic              conv_forced_sign;

  always_comb begin
    conv_a = '0;
    if (conv_a_pick[CONV_A_HEAD]) begin
      conv_a = conv_a | {conv_signed && ring[0][47], ring[0]};
    end
    if (conv_a_pick[CONV_A_SQUARE]) begin
      conv_a = conv_a | {17'b0, square_q};
    end
    if (conv_a_pick[CONV_A_EPS]) begin
      conv_a = conv_a | {33'b0, eps_q};
    end
    if (conv_a_pick[CONV_A_DIFF]) begin
      conv_a = conv_a | {diff_q[thread][47], diff_q[thread]};
    end
  end

  always_comb begin
    conv_b = '0;
    if (conv_b_pick[CONV_B_TAP]) begin
      conv_b = conv_b | {1'b0, ring[2]};
    end
    if (conv_b_pick[CONV_B_MUL]) begin
      conv_b = conv_b | {17'b0, mul_word};
    end
  end

  always_comb begin
    case (conv_exp_sel)
      EXP_EPS:    conv_offset = -10'sd16;
      EXP_DOUBLE: conv_offset = 10'(2 * exp_q) - 10'sd30;
      EXP_SINGLE: conv_offset = 10'(exp_q) - 10'sd15;
      EXP_COLUMN: conv_offset = 10'(2 * exp_col_q) - 10'sd30;
      EXP_DIFF:   conv_offset = 10'(diff_exp_q[thread]);
      default:    conv_offset = '0;
    endcase
  end

  assign conv_forced_sign = conv_sign_sel == SIGN_PIVOT_RE ? pivot_sign_re_q : pivot_sign_im_q;

  tile_normrot_convert u_convert (
    .clk         (clk),
    .a           (conv_a),
    .b           (conv_b),
    .subtract    (conv_subtract),
    .force_sign  (conv_sign_sel != SIGN_OWN),
    .forced_sign (conv_forced_sign),
    .exp_offset  (conv_offset),
    .sign        (conv_sign),
    .mag         (conv_mag),
    .exp         (conv_exp)
  );

  // ==========================================================================
  // Multiplier
  // ==========================================================================

  logic [18:0]       mul_a_mag;
  logic              mul_a_sign;
  logic signed [9:0] mul_a_exp;
  logic [17:0]       mul_b_mag;
  logic              mul_b_sign;
  logic signed [9:0] mul_b_exp;

  always_comb begin
    mul_a_mag = '0;
    mul_a_sign = 1'b0;
    mul_a_exp = '0;
    if (mul_a_pick[MUL_A_CONV]) begin
      mul_a_mag = mul_a_mag | {1'b0, conv_mag};
      mul_a_sign = mul_a_sign | conv_sign;
      mul_a_exp = mul_a_exp | conv_exp;
    end
    if (mul_a_pick[MUL_A_MUL]) begin
      mul_a_mag = mul_a_mag | {1'b0, mul_mag};
      mul_a_sign = mul_a_sign | mul_sign;
      mul_a_exp = mul_a_exp | mul_exp;
    end
    if (mul_a_pick[MUL_A_CORR]) begin
      mul_a_mag = mul_a_mag | mul_word[18:0];
    end
    if (mul_a_pick[MUL_A_FRAC]) begin
      mul_a_mag = mul_a_mag | seed_fraction;
    end
    if (mul_a_pick[MUL_A_TAP]) begin
      mul_a_mag = mul_a_mag | {3'b0, ring[2][15:0]};
    end
    if (mul_a_pick[MUL_A_X]) begin
      mul_a_mag = mul_a_mag | {1'b0, x_mag};
      mul_a_sign = mul_a_sign | x_sign;
      mul_a_exp = mul_a_exp | x_exp;
    end
  end

  always_comb begin
    mul_b_mag = '0;
    mul_b_sign = 1'b0;
    mul_b_exp = '0;
    if (mul_b_pick[MUL_B_CONV]) begin
      mul_b_mag = mul_b_mag | conv_mag;
      mul_b_sign = mul_b_sign | conv_sign;
      mul_b_exp = mul_b_exp | conv_exp;
    end
    if (mul_b_pick[MUL_B_MUL]) begin
      mul_b_mag = mul_b_mag | mul_mag;
      mul_b_sign = mul_b_sign | mul_sign;
      mul_b_exp = mul_b_exp | mul_exp;
    end
    if (mul_b_pick[MUL_B_TABLE]) begin
      mul_b_mag = mul_b_mag | {1'b0, seed_value};
    end
    if (mul_b_pick[MUL_B_SEED]) begin
      mul_b_mag = mul_b_mag | {1'b0, seed_late};
    end
    if (mul_b_pick[MUL_B_Y]) begin
      mul_b_mag = mul_b_mag | y_mag;
      mul_b_sign = mul_b_sign | y_sign;
      mul_b_exp = mul_b_exp | y_exp;
    end
    if (mul_b_pick[MUL_B_ADD]) begin
      mul_b_mag = mul_b_mag | add_mag;
      mul_b_exp = mul_b_exp | add_exp;
    end
    if (mul_b_pick[MUL_B_TAP]) begin
      mul_b_mag = mul_b_mag | {2'b0, ring[2][15:0]};
    end
  end

  tile_normrot_mul u_mul (
    .clk       (clk),
    .exact     (mul_exact),
    .correct   (mul_correct),
    .recip     (mul_recip),
    .refine    (mul_refine),
    .a_mag     (mul_a_mag),
    .a_sign    (mul_a_sign),
    .a_exp     (mul_a_exp),
    .b_mag     (mul_b_mag),
    .b_sign    (mul_b_sign),
    .b_exp     (mul_b_exp),
    .late_sign (seed_late_sign),
    .late_zero (seed_late_zero),
    .late_exp  (seed_late_exp),
    .word      (mul_word)
  );

  // ==========================================================================
  // Seed tables
  // ==========================================================================

  logic [17:0]       seed_in_mag;
  logic signed [9:0] seed_in_exp;
  logic              seed_in_sign;

  always_comb begin
    case (seed_src)
      SEED_ADD: begin
        seed_in_mag = add_mag;
        seed_in_exp = add_exp;
        seed_in_sign = 1'b0;
      end
      SEED_MUL: begin
        seed_in_mag = mul_mag;
        seed_in_exp = mul_exp;
        seed_in_sign = mul_sign;
      end
      default: begin
        seed_in_mag = conv_mag;
        seed_in_exp = conv_exp;
        seed_in_sign = conv_sign;
      end
    endcase
  end

  tile_normrot_seed u_seed (
    .clk       (clk),
    .recip     (seed_recip),
    .sign      (seed_sign_x ? x_sign : seed_in_sign),
    .mag       (seed_in_mag),
    .exp       (seed_in_exp),
    .fraction  (seed_fraction),
    .value     (seed_value),
    .seed_late (seed_late),
    .sign_late (seed_late_sign),
    .zero_late (seed_late_zero),
    .exp_late  (seed_late_exp)
  );

  // ==========================================================================
  // Adder
  // ==========================================================================

  logic [17:0]       add_a_mag;
  logic signed [9:0] add_a_exp;
  logic [17:0]       add_b_mag;
  logic signed [9:0] add_b_exp;

  // Every sum in the programs is of non-negative values, so signs are dropped
  always_comb begin
    case (add_a_sel)
      ADD_A_X: begin
        add_a_mag = x_mag;
        add_a_exp = x_exp;
      end
      ADD_A_PREV: begin
        add_a_mag = prev_mag[1];
        add_a_exp = prev_exp[1];
      end
      default: begin
        add_a_mag = ONE_MAG;
        add_a_exp = ONE_EXP;
      end
    endcase
  end

  assign add_b_mag = add_b_conv ? conv_mag : mul_mag;
  assign add_b_exp = add_b_conv ? conv_exp : mul_exp;

  tile_float_add u_add (
    .clk     (clk),
    .a_mag   (add_a_mag),
    .a_exp   (add_a_exp),
    .b_mag   (add_b_mag),
    .b_exp   (add_b_exp),
    .sum_mag (add_mag),
    .sum_exp (add_exp)
  );

  // ==========================================================================
  // Rounding to 16 bits
  // ==========================================================================

  logic signed [11:0] fix_distance;
  logic               fix_valid_q;
  logic               fix_absolute_q;
  logic [2:0]         fix_dest_q;
  logic               fix_thread_q;
  logic               fix_sign_q;
  logic [17:0]        fix_mag_q;
  logic               fix_saturate_q;
  logic [4:0]         fix_shift_q;

  // The parts of sigma are rounded at the exponent of the sine, held to
  // the range of the lanes' shifts
  logic signed [5:0]  sine_exp_q [2];
  logic signed [10:0] sine_top;
  logic signed [11:0] fix_target;

  assign sine_top = 11'(mul_exp) + 11'sd18;

  always_ff @(posedge clk) begin
    if (sine_write) begin
      if (!mul_mag[17] || sine_top > 0) begin
        sine_exp_q[thread] <= '0;
      end else if (sine_top < SINE_EXP_MIN) begin
        sine_exp_q[thread] <= 6'(SINE_EXP_MIN);
      end else begin
        sine_exp_q[thread] <= 6'(sine_top);
      end
    end
  end

  always_comb begin
    if (op_q == OP_HH) begin
      fix_target = 12'(exp_col_q);
    end else if (fix_dest == DEST_SIN_RE || fix_dest == DEST_SIN_IM) begin
      fix_target = 12'(sine_exp_q[thread]);
    end else begin
      fix_target = '0;
    end
  end

  assign fix_distance = fix_target - 12'sd15 - 12'(mul_exp);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fix_valid_q <= 1'b0;
    end else begin
      fix_valid_q <= fix_issue && (op_q == OP_JAC || !thread);
    end
  end

  always_ff @(posedge clk) begin
    fix_absolute_q <= op_q == OP_HH;
    fix_dest_q <= fix_dest;
    fix_thread_q <= thread;
    fix_sign_q <= mul_sign;
    fix_mag_q <= mul_mag;
    fix_saturate_q <= fix_distance < 3;
    fix_shift_q <= fix_distance > 31 ? 5'd31 : fix_distance[4:0];
  end

  tile_float_round u_round (
    .sign     (fix_sign_q),
    .mag      (fix_mag_q),
    .saturate (fix_saturate_q),
    .absolute (fix_absolute_q),
    .shift    (fix_shift_q),
    .value    (fix_value)
  );

  // v0 is rounded to its magnitude for the squares, and the sign is put
  // back when tau is written
  assign v0_insert = fix_valid_q && fix_absolute_q;

  // ==========================================================================
  // Outputs
  // ==========================================================================

  logic fix_rotate;
  logic greater;

  assign fix_rotate = fix_thread_q ? jac_rotate1 : jac_rotate0;

  logic v0_negative_re;
  logic v0_negative_im;

  always_ff @(posedge clk) begin
    if (fix_valid_q && fix_dest_q == DEST_V0_RE) begin
      hh_v0_re <= norm_zero_q ? '0 : fix_value;
      v0_negative_re <= fix_sign_q;
    end
    if (fix_valid_q && fix_dest_q == DEST_V0_IM) begin
      hh_v0_im <= norm_zero_q ? '0 : fix_value;
      v0_negative_im <= fix_sign_q;
    end
    if (tau_write && !thread && v0_negative_re) begin
      hh_v0_re <= 16'(-hh_v0_re);
    end
    if (tau_write && !thread && v0_negative_im) begin
      hh_v0_im <= 16'(-hh_v0_im);
    end
    if (fix_valid_q && fix_dest_q == DEST_COS && !fix_thread_q) begin
      jac_cos0 <= fix_rotate ? fix_value : '0;
    end
    if (fix_valid_q && fix_dest_q == DEST_COS && fix_thread_q) begin
      jac_cos1 <= fix_rotate ? fix_value : '0;
    end
    if (fix_valid_q && fix_dest_q == DEST_SIN_RE && !fix_thread_q) begin
      jac_sin_re0 <= fix_rotate ? fix_value : '0;
    end
    if (fix_valid_q && fix_dest_q == DEST_SIN_RE && fix_thread_q) begin
      jac_sin_re1 <= fix_rotate ? fix_value : '0;
    end
    if (fix_valid_q && fix_dest_q == DEST_SIN_IM && !fix_thread_q) begin
      jac_sin_im0 <= fix_rotate ? fix_value : '0;
      jac_sin_exp0 <= fix_rotate ? sine_exp_q[0] : '0;
    end
    if (fix_valid_q && fix_dest_q == DEST_SIN_IM && fix_thread_q) begin
      jac_sin_im1 <= fix_rotate ? fix_value : '0;
      jac_sin_exp1 <= fix_rotate ? sine_exp_q[1] : '0;
    end
  end

  // tau is twice the reciprocal, and a zero norm gives a zero tau
  always_ff @(posedge clk) begin
    if (tau_write && !thread) begin
      hh_tau_mag <= norm_zero_q ? '0 : mul_mag;
      hh_tau_exp <= norm_zero_q ? '0 : mul_exp + 10'sd1;
    end
  end

  // Cross square against the threshold, as fgreater
  always_comb begin
    if (!x_mag[17]) begin
      greater = 1'b0;
    end else if (!mul_mag[17]) begin
      greater = 1'b1;
    end else begin
      greater = {!x_exp[9], x_exp[8:0], x_mag} > {!mul_exp[9], mul_exp[8:0], mul_mag};
    end
  end

  always_ff @(posedge clk) begin
    if (rotate_write && !thread) begin
      jac_rotate0 <= greater;
    end
    if (rotate_write && thread) begin
      jac_rotate1 <= greater;
    end
  end

  logic [4:0] scale_shift;

  assign scale_shift = 5'(-(10'(exp_q) + mul_exp + 10'sd2));

  // A shift of 16 (a norm just above its exponent) is held to 15 by
  // halving the mantissa, so that the shift fits 4 bits
  always_ff @(posedge clk) begin
    if (scale_write && !thread) begin
      nrm_scale <= scale_shift[4] ? {1'b0, mul_mag[17:4]} : mul_mag[17:3];
      nrm_shift <= !mul_mag[17] ? 4'd0 : scale_shift[4] ? 4'd15 : scale_shift[3:0];
      nrm_zero <= !mul_mag[17];
    end
  end

  logic hh_finish;
  logic jac_finish;
  logic nrm_finish;

  assign hh_finish = tau_write && !thread;
  assign jac_finish = fix_valid_q && fix_dest_q == DEST_SIN_IM && fix_thread_q;
  assign nrm_finish = scale_write && !thread;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hh_done <= 1'b0;
      jac_done <= 1'b0;
      nrm_done <= 1'b0;
    end else begin
      hh_done <= hh_finish;
      jac_done <= jac_finish;
      nrm_done <= nrm_finish;
    end
  end

  // ==========================================================================
  // Update scalar
  // ==========================================================================

  tile_normrot_upd u_upd (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (upd_start),
    .inner_re  (upd_inner_re),
    .inner_im  (upd_inner_im),
    .tau_mag   (upd_tau_mag),
    .tau_exp   (upd_tau_exp),
    .exp_inner (upd_exp_inner),
    .exp_base  (upd_exp_base),
    .done      (upd_done),
    .scalar_re (upd_scalar_re),
    .scalar_im (upd_scalar_im),
    .shift     (upd_shift)
  );

  // ==========================================================================
  // Assertions
  // ==========================================================================

  start_alone: assert property (@(posedge clk) disable iff (!rst_n)
    $onehot0({hh_start, jac_start, nrm_start}));

  // The shared units take a new start from the last step of the running
  // operation on, which includes the cycle of its done pulse
  start_when_idle: assert property (@(posedge clk) disable iff (!rst_n)
    any_start |-> op_q == OP_IDLE || (last && thread));

  update_spacing: assert property (@(posedge clk) disable iff (!rst_n)
    upd_start |=> !upd_start);

endmodule
