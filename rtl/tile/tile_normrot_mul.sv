// ============================================================================
// tile_normrot_mul.sv : shared float, Newton and exact multiplier
// ============================================================================

module tile_normrot_mul (
  input  logic              clk,
  input  logic              exact,
  input  logic              correct,
  input  logic              recip,
  input  logic              refine,
  input  logic [18:0]       a_mag,
  input  logic              a_sign,
  input  logic signed [9:0] a_exp,
  input  logic [17:0]       b_mag,
  input  logic              b_sign,
  input  logic signed [9:0] b_exp,
  input  logic              late_sign,
  input  logic              late_zero,
  input  logic signed [9:0] late_exp,
  output logic [31:0]       word
);

  // Newton corrections as (K - P) >> 17, which equals 3*2^17 - (P >> 17)
  // for frsqrt and 2^18 - (P >> 17) for frecip
  localparam logic [35:0] K_RSQRT = 36'hc_0000_0000 + 36'h1_ffff;
  localparam logic [35:0] K_RECIP = 36'h8_0000_0000 + 36'h1_ffff;

  // ==========================================================================
  // Stage 1
  // ==========================================================================

  logic              exact_q;
  logic              correct_q;
  logic              refine_q;
  logic              sign_q;
  logic              zero_q;
  logic signed [9:0] exp_q;
  logic [35:0]       offset;
  logic [35:0]       product;

  assign offset = !correct ? '0 : recip ? K_RECIP : K_RSQRT;

  tile_float_mul #(
    .A_WIDTH (19),
    .B_WIDTH (18),
    .R_WIDTH (36)
  ) u_core (
    .clk    (clk),
    .a      (a_mag),
    .b      (b_mag),
    .invert (correct),
    .offset (offset),
    .result (product)
  );

  always_ff @(posedge clk) begin
    exact_q <= exact;
    correct_q <= correct;
    refine_q <= refine;
    sign_q <= refine ? late_sign : a_sign ^ b_sign;
    zero_q <= refine ? late_zero : !a_mag[17] || !b_mag[17];
    exp_q <= refine ? late_exp : a_exp + b_exp + 10'sd17;
  end

  // ==========================================================================
  // Stage 2: select the result by mode
  // ==========================================================================

  logic [17:0]       mag;
  logic signed [9:0] exp;

  // The refined Newton result is always in [2^17, 2^18)
  always_comb begin
    if (refine_q) begin
      mag = product[33:16];
      exp = exp_q;
    end else if (product[35]) begin
      mag = product[35:18];
      exp = exp_q + 10'sd1;
    end else begin
      mag = product[34:17];
      exp = exp_q;
    end
  end

  always_ff @(posedge clk) begin
    if (exact_q) begin
      word <= product[31:0];
    end else if (correct_q) begin
      word <= {13'b0, product[35:17]};
    end else if (zero_q) begin
      word <= '0;
    end else begin
      word <= {3'b0, sign_q, exp, mag};
    end
  end

endmodule
