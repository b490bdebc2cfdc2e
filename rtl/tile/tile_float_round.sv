// ============================================================================
// tile_float_round.sv : float to 16-bit mantissa, nearest even
// ============================================================================

module tile_float_round (
  input  logic        sign,
  input  logic [17:0] mag,
  input  logic        saturate,
  input  logic        absolute,
  input  logic [4:0]  shift,
  output logic [15:0] value
);

  logic [33:0] extended;
  logic [15:0] truncated;
  logic        guard;
  logic        sticky;
  logic        round_up;
  logic        negate;
  logic [15:0] rounded;

  // A shift of 3 or more leaves at most 15 bits, so only the positive
  // side can overflow, and only by rounding up to 32768
  assign extended = 34'({mag, 18'b0} >> shift);
  assign truncated = extended[33:18];
  assign guard = extended[17];
  assign sticky = |extended[16:0];
  assign round_up = guard & (sticky | truncated[0]);

  // Negation folded into the rounding add: -(t + r) = ~t + (1 - r).
  // With absolute set, a negative value comes out as its magnitude, which
  // reaches 32768 (16'h8000) where the signed result would be -32768.
  assign negate = sign && !absolute;
  assign rounded = (truncated ^ {16{negate}}) + {15'b0, round_up ^ negate};

  always_comb begin
    if (saturate && mag[17]) begin
      value = sign ? 16'h8000 : 16'h7fff;
    end else if (!sign && rounded[15]) begin
      value = 16'h7fff;
    end else begin
      value = rounded;
    end
  end

endmodule
