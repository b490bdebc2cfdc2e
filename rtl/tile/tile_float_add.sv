// ============================================================================
// tile_float_add.sv : two-stage adder of non-negative floats
// ============================================================================

module tile_float_add (
  input  logic              clk,
  input  logic [17:0]       a_mag,
  input  logic signed [9:0] a_exp,
  input  logic [17:0]       b_mag,
  input  logic signed [9:0] b_exp,
  output logic [17:0]       sum_mag,
  output logic signed [9:0] sum_exp
);

  // ==========================================================================
  // Stage 1: order by exponent, alignment distance
  // ==========================================================================

  logic                a_zero;
  logic                b_zero;
  logic signed [10:0]  a_minus_b;
  logic signed [10:0]  b_minus_a;
  logic                a_big;
  logic signed [10:0]  gap;
  logic [17:0]         big_mag_q;
  logic signed [9:0]   big_exp_q;
  logic [17:0]         small_mag_q;
  logic [4:0]          shift_q;

  assign a_zero = !a_mag[17];
  assign b_zero = !b_mag[17];
  assign a_minus_b = 11'(a_exp) - 11'(b_exp);
  assign b_minus_a = 11'(b_exp) - 11'(a_exp);
  assign a_big = b_zero || (!a_zero && !a_minus_b[10]);
  assign gap = a_big ? a_minus_b : b_minus_a;

  // A zero operand has magnitude 0, so its distance does not matter
  always_ff @(posedge clk) begin
    big_mag_q <= a_big ? a_mag : b_mag;
    big_exp_q <= a_big ? a_exp : b_exp;
    small_mag_q <= a_big ? b_mag : a_mag;
    shift_q <= (gap[10:5] != '0) ? 5'd31 : gap[4:0];
  end

  // ==========================================================================
  // Stage 2: add and renormalize
  // ==========================================================================

  logic [18:0] total;

  assign total = {1'b0, big_mag_q} + {1'b0, small_mag_q >> shift_q};

  always_ff @(posedge clk) begin
    if (!big_mag_q[17]) begin
      sum_mag <= '0;
      sum_exp <= '0;
    end else if (total[18]) begin
      sum_mag <= total[18:1];
      sum_exp <= big_exp_q + 10'sd1;
    end else begin
      sum_mag <= total[17:0];
      sum_exp <= big_exp_q;
    end
  end

endmodule
