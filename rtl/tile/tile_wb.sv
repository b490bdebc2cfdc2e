// ============================================================================
// tile_wb.sv : round to nearest even, saturate and pack
// ============================================================================

module tile_wb
  import bdp_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        valid,
  input  logic signed [WIDE_BITS-1:0] wide_re [LANES],
  input  logic signed [WIDE_BITS-1:0] wide_im [LANES],
  output logic [WORD_BITS-1:0]        word,
  output logic                        sat_event
);

  localparam int DROP     = 15;
  localparam int KEEP     = WIDE_BITS - DROP;
  localparam int ELEM_MAX = (1 << (ELEM_BITS - 1)) - 1;

  // Round to nearest, ties to even, then clamp to 16 bits
  function automatic logic [ELEM_BITS:0] round_clamp(input logic [WIDE_BITS-1:0] wide);
    logic                 round_up;
    logic [KEEP-1:0]      kept;
    logic [KEEP-1:0]      rounded;
    logic                 fits;
    logic [ELEM_BITS-1:0] value;
    round_up = wide[DROP-1] & (wide[DROP] | (|wide[DROP-2:0]));
    kept     = wide[WIDE_BITS-1:DROP];
    rounded  = kept + KEEP'(round_up);
    fits     = (&rounded[KEEP-1:ELEM_BITS-1]) | ~(|rounded[KEEP-1:ELEM_BITS-1]);
    if (fits) begin
      value = rounded[ELEM_BITS-1:0];
    end else if (rounded[KEEP-1]) begin
      value = {1'b1, {(ELEM_BITS-1){1'b0}}};
    end else begin
      value = ELEM_BITS'(ELEM_MAX);
    end
    return {~fits, value};
  endfunction

  logic [ELEM_BITS:0] result_re [LANES];
  logic [ELEM_BITS:0] result_im [LANES];
  logic [LANES-1:0]   clipped;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      result_re[lane] = round_clamp(wide_re[lane]);
      result_im[lane] = round_clamp(wide_im[lane]);
      clipped[lane]   = result_re[lane][ELEM_BITS] | result_im[lane][ELEM_BITS];
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      word[32*lane +: 16]      <= result_re[lane][ELEM_BITS-1:0];
      word[32*lane + 16 +: 16] <= result_im[lane][ELEM_BITS-1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sat_event <= 1'b0;
    end else begin
      sat_event <= valid & (|clipped);
    end
  end

endmodule
