// ============================================================================
// tile_normrot_seed.sv : Newton seeds and result exponents
// ============================================================================

module tile_normrot_seed (
  input  logic              clk,
  input  logic              recip,
  input  logic              sign,
  input  logic [17:0]       mag,
  input  logic signed [9:0] exp,
  output logic [18:0]       fraction,
  output logic [16:0]       value,
  output logic [16:0]       seed_late,
  output logic              sign_late,
  output logic              zero_late,
  output logic signed [9:0] exp_late
);

  // ==========================================================================
  // Stage 1: fraction, table index, result exponent
  // ==========================================================================

  logic               odd;
  logic signed [10:0] biased;
  logic [18:0]        fraction_d;
  logic [18:0]        fraction_q;
  logic               recip_q;
  logic               sign_q;
  logic               zero_q;
  logic signed [9:0]  exp_q;

  // frsqrt doubles the fraction when exp + 17 is odd, that is when exp is even
  assign odd = !recip && !exp[0];
  assign biased = 11'(exp) + 11'sd17;
  assign fraction_d = odd ? {mag, 1'b0} : {1'b0, mag};

  always_ff @(posedge clk) begin
    fraction_q <= fraction_d;
    recip_q <= recip;
    sign_q <= recip && sign;
    zero_q <= !mag[17];
    exp_q <= recip ? 10'(-11'sd18 - biased) : 10'(-11'sd18 - (biased >>> 1));
  end

  // ==========================================================================
  // Stage 2: table look-up
  // ==========================================================================

  logic [15:0] rsqrt_seed;
  logic [16:0] rsqrt_square;
  logic [16:0] recip_seed;
  logic [16:0] seed;
  logic        sign_r;
  logic        zero_r;
  logic [9:0]  exp_r;
  logic [16:0] seed_d;
  logic        sign_d;
  logic        zero_d;
  logic [9:0]  exp_d;

  tile_normrot_rsqrt_table u_rsqrt_table (
    .index  (fraction_q[18:10]),
    .seed   (rsqrt_seed),
    .square (rsqrt_square)
  );

  tile_normrot_recip_table u_recip_table (
    .index (fraction_q[16:10]),
    .seed  (recip_seed)
  );

  always_ff @(posedge clk) begin
    fraction <= fraction_q;
    value <= recip_q ? recip_seed : rsqrt_square;
    seed <= recip_q ? recip_seed : {1'b0, rsqrt_seed};
    sign_r <= sign_q;
    zero_r <= zero_q;
    exp_r <= exp_q;
  end

  // Seed and exponent wait one slot for the second Newton multiply
  always_ff @(posedge clk) begin
    seed_d <= seed;
    sign_d <= sign_r;
    zero_d <= zero_r;
    exp_d <= exp_r;
    seed_late <= seed_d;
    sign_late <= sign_d;
    zero_late <= zero_d;
    exp_late <= exp_d;
  end

endmodule
