// ============================================================================
// tile_normrot_upd.sv : update scalar tau times inner product
// ============================================================================

module tile_normrot_upd (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               start,
  input  logic signed [47:0] inner_re,
  input  logic signed [47:0] inner_im,
  input  logic [17:0]        tau_mag,
  input  logic signed [9:0]  tau_exp,
  input  logic signed [7:0]  exp_inner,
  input  logic signed [7:0]  exp_base,
  output logic               done,
  output logic signed [15:0] scalar_re,
  output logic signed [15:0] scalar_im,
  output logic [3:0]         shift
);

  // Stage valids: re and im share one normalizer and one multiplier a cycle
  // apart, which is why a start is accepted at most every second cycle
  logic [7:1] valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[6:1], start};
    end
  end

  // ==========================================================================
  // Capture
  // ==========================================================================

  logic signed [47:0] re_q;
  logic signed [47:0] im_q;
  logic [17:0]        tau_q;
  logic signed [9:0]  tau_exp_q;
  logic signed [7:0]  exp_inner_q;
  logic signed [7:0]  exp_base_q;

  always_ff @(posedge clk) begin
    if (start) begin
      re_q <= inner_re;
      im_q <= inner_im;
      tau_q <= tau_mag;
      tau_exp_q <= tau_exp;
      exp_inner_q <= exp_inner;
      exp_base_q <= exp_base;
    end
  end

  // ==========================================================================
  // Magnitude of re, then im
  // ==========================================================================

  logic signed [47:0] operand;
  logic [47:0]        abs_q;
  logic               abs_sign_q;
  logic [17:0]        abs_tau_q;
  logic signed [11:0] abs_base_q;

  // A start is two cycles apart at least, so the capture still holds im
  // here. tau and the base move along because the capture is not held longer.
  assign operand = valid[1] ? re_q : im_q;

  // base - zeros + msb is the part exponent + 18 - exp_base, the width
  // of the part above the base exponent
  always_ff @(posedge clk) begin
    abs_q <= operand[47] ? 48'(-operand) : operand;
    abs_sign_q <= operand[47];
    abs_tau_q <= tau_q;
    abs_base_q <= 12'(tau_exp_q) + 12'(exp_inner_q) - 12'(exp_base_q) + 12'sd65;
  end

  // ==========================================================================
  // Normalize
  // ==========================================================================

  logic [17:0]        norm_mag;
  logic [5:0]         zeros;
  logic [17:0]        x_mag_q;
  logic [17:0]        x_tau_q;
  logic signed [11:0] x_width_q;
  logic               x_sign_q;
  logic               x_zero_q;

  tile_float_norm u_norm (
    .value (abs_q),
    .mag   (norm_mag),
    .zeros (zeros)
  );

  always_ff @(posedge clk) begin
    x_mag_q <= norm_mag;
    x_tau_q <= abs_tau_q;
    x_width_q <= abs_base_q - 12'(zeros);
    x_sign_q <= abs_sign_q;
    x_zero_q <= !norm_mag[17] || !abs_tau_q[17];
  end

  // ==========================================================================
  // Multiply by tau
  // ==========================================================================

  logic [35:0]        product;
  logic [18:0]        product_top;
  logic [16:0]        product_unused;
  logic signed [11:0] m_width_q;
  logic               m_sign_q;
  logic               m_zero_q;

  tile_float_mul #(
    .A_WIDTH (18),
    .B_WIDTH (18)
  ) u_mul (
    .clk    (clk),
    .a      (x_mag_q),
    .b      (x_tau_q),
    .invert (1'b0),
    .offset (36'd0),
    .result (product)
  );

  assign {product_top, product_unused} = product;

  always_ff @(posedge clk) begin
    m_width_q <= x_width_q;
    m_sign_q <= x_sign_q;
    m_zero_q <= x_zero_q;
  end

  logic [17:0]        part_mag_q;
  logic signed [11:0] part_width_q;
  logic               part_sign_q;
  logic               part_zero_q;
  logic [17:0]        re_mag_q;
  logic signed [11:0] re_width_q;
  logic               re_sign_q;
  logic               re_zero_q;

  always_ff @(posedge clk) begin
    part_mag_q <= product_top[18] ? product_top[18:1] : product_top[17:0];
    part_width_q <= m_width_q + 12'(product_top[18]);
    part_sign_q <= m_sign_q;
    part_zero_q <= m_zero_q;
    re_mag_q <= part_mag_q;
    re_width_q <= part_width_q;
    re_sign_q <= part_sign_q;
    re_zero_q <= part_zero_q;
  end

  // ==========================================================================
  // Common shift and rounding distances
  // ==========================================================================

  logic signed [11:0] widest;
  logic [3:0]         common;
  logic signed [12:0] distance_re;
  logic signed [12:0] distance_im;
  logic [3:0]         common_q;
  logic [17:0]        round_re_mag_q;
  logic [17:0]        round_im_mag_q;
  logic               round_re_sign_q;
  logic               round_im_sign_q;
  logic               saturate_re_q;
  logic               saturate_im_q;
  logic [4:0]         shift_re_q;
  logic [4:0]         shift_im_q;

  always_comb begin
    if (re_zero_q && part_zero_q) begin
      widest = '0;
    end else if (re_zero_q) begin
      widest = part_width_q;
    end else if (part_zero_q) begin
      widest = re_width_q;
    end else if (re_width_q > part_width_q) begin
      widest = re_width_q;
    end else begin
      widest = part_width_q;
    end
  end

  assign common = widest < 0 ? 4'd0 : widest > 15 ? 4'd15 : widest[3:0];
  assign distance_re = 13'(common) - 13'(re_width_q) + 13'sd3;
  assign distance_im = 13'(common) - 13'(part_width_q) + 13'sd3;

  always_ff @(posedge clk) begin
    common_q <= common;
    round_re_mag_q <= re_zero_q ? '0 : re_mag_q;
    round_im_mag_q <= part_zero_q ? '0 : part_mag_q;
    round_re_sign_q <= re_sign_q;
    round_im_sign_q <= part_sign_q;
    saturate_re_q <= distance_re < 3;
    saturate_im_q <= distance_im < 3;
    shift_re_q <= distance_re > 31 ? 5'd31 : distance_re[4:0];
    shift_im_q <= distance_im > 31 ? 5'd31 : distance_im[4:0];
  end

  // ==========================================================================
  // Round to 16 bits
  // ==========================================================================

  logic [15:0] rounded_re;
  logic [15:0] rounded_im;

  tile_float_round u_round_re (
    .sign     (round_re_sign_q),
    .mag      (round_re_mag_q),
    .saturate (saturate_re_q),
    .absolute (1'b0),
    .shift    (shift_re_q),
    .value    (rounded_re)
  );

  tile_float_round u_round_im (
    .sign     (round_im_sign_q),
    .mag      (round_im_mag_q),
    .saturate (saturate_im_q),
    .absolute (1'b0),
    .shift    (shift_im_q),
    .value    (rounded_im)
  );

  always_ff @(posedge clk) begin
    if (valid[7]) begin
      scalar_re <= rounded_re;
      scalar_im <= rounded_im;
      shift <= common_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else begin
      done <= valid[7];
    end
  end

endmodule
