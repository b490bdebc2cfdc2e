// ============================================================================
// tile_normrot_convert.sv : integer sum or difference to float
// ============================================================================

module tile_normrot_convert (
  input  logic              clk,
  input  logic [48:0]       a,
  input  logic [48:0]       b,
  input  logic              subtract,
  input  logic              force_sign,
  input  logic              forced_sign,
  input  logic signed [9:0] exp_offset,
  output logic              sign,
  output logic [17:0]       mag,
  output logic signed [9:0] exp
);

  // ==========================================================================
  // Stage 1: a + b or a - b and its magnitude
  // ==========================================================================

  logic [48:0]       b_term;
  logic [48:0]       total;
  logic [47:0]       negated;
  logic [47:0]       magnitude_q;
  logic              sign_q;
  logic signed [9:0] offset_q;

  // The negation is formed beside the sum, not after it
  assign b_term = subtract ? ~b : b;
  assign total = a + b_term + 49'(subtract);
  assign negated = 48'(~a + ~b_term + (subtract ? 49'd1 : 49'd2));

  always_ff @(posedge clk) begin
    magnitude_q <= total[48] ? negated : total[47:0];
    sign_q <= force_sign ? forced_sign : total[48];
    offset_q <= exp_offset;
  end

  // ==========================================================================
  // Stage 2: normalize
  // ==========================================================================

  logic [17:0] norm_mag;
  logic [5:0]  zeros;

  tile_float_norm u_norm (
    .value (magnitude_q),
    .mag   (norm_mag),
    .zeros (zeros)
  );

  always_ff @(posedge clk) begin
    if (!norm_mag[17]) begin
      sign <= 1'b0;
      mag <= '0;
      exp <= '0;
    end else begin
      sign <= sign_q;
      mag <= norm_mag;
      exp <= offset_q + 10'sd30 - 10'(zeros);
    end
  end

endmodule
