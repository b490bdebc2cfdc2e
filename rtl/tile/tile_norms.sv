// ============================================================================
// tile_norms.sv : squared norms of the words written back
// ============================================================================

module tile_norms
  import bdp_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic [WORD_BITS-1:0] word,
  input  logic                 valid,
  input  logic [LANES-1:0]     lane_mask,
  input  logic [1:0]           index,
  input  logic                 clear,
  input  logic                 last,
  output logic [NORM_BITS-1:0] norm [BUFFERS],
  output logic                 done
);

  localparam int PARTS    = 2 * LANES;
  localparam int SUM_BITS = NORM_BITS;

  // --------------------------------------------------------------------------
  // SQ1: squares in carry-save form
  // --------------------------------------------------------------------------

  logic signed [ELEM_BITS-1:0] part [PARTS];

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      part[2*lane]   = lane_mask[lane] ? word[32*lane +: 16] : '0;
      part[2*lane+1] = lane_mask[lane] ? word[32*lane + 16 +: 16] : '0;
    end
  end

  logic [SUM_BITS-1:0] terms [2*PARTS];

  for (genvar element = 0; element < PARTS; element++) begin : g_square

    logic [SUM_BITS-1:0] booth_sum;
    logic [SUM_BITS-1:0] booth_carry;

    tile_booth #(
      .WIDTH (SUM_BITS)
    ) u_booth (
      .x      (part[element]),
      .y      (part[element]),
      .negate (1'b0),
      .sum    (booth_sum),
      .carry  (booth_carry)
    );

    always_ff @(posedge clk) begin
      terms[2*element]   <= booth_sum;
      terms[2*element+1] <= booth_carry;
    end

  end

  // --------------------------------------------------------------------------
  // SQ2: word sum in carry-save form
  // --------------------------------------------------------------------------

  logic [SUM_BITS-1:0] tree_sum;
  logic [SUM_BITS-1:0] tree_carry;

  tile_csa_tree #(
    .WIDTH  (SUM_BITS),
    .INPUTS (2 * PARTS)
  ) u_tree (
    .terms (terms),
    .sum   (tree_sum),
    .carry (tree_carry)
  );

  logic [SUM_BITS-1:0] word_sum;
  logic [SUM_BITS-1:0] word_carry;

  always_ff @(posedge clk) begin
    word_sum   <= tree_sum;
    word_carry <= tree_carry;
  end

  // --------------------------------------------------------------------------
  // Controls along the pipeline
  // --------------------------------------------------------------------------

  logic [1:0] valid_pipe;
  logic [1:0] last_pipe;
  logic       clear_pipe;
  logic [1:0] index_pipe [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_pipe <= '0;
      last_pipe  <= '0;
    end else begin
      valid_pipe <= {valid_pipe[0], valid};
      last_pipe  <= {last_pipe[0], valid & last};
    end
  end

  always_ff @(posedge clk) begin
    clear_pipe    <= clear;
    index_pipe[0] <= index;
    index_pipe[1] <= index_pipe[0];
  end

  // --------------------------------------------------------------------------
  // Norm accumulators
  // --------------------------------------------------------------------------

  // Sums of squares never come near the width, so no saturation is needed.
  for (genvar column = 0; column < BUFFERS; column++) begin : g_norm

    logic                 norm_clk;
    logic                 enable;
    logic [SUM_BITS-1:0]  value;

    assign enable = valid_pipe[1] & (index_pipe[1] == 2'(column));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (enable),
      .test_enable (scan_en),
      .gated_clk   (norm_clk)
    );

    logic [SUM_BITS-1:0] held;
    logic [SUM_BITS-1:0] merge_sum;
    logic [SUM_BITS-1:0] merge_carry;

    // Clear, one flop for each accumulator to keep its fan-out small
    logic clear_column;

    always_ff @(posedge clk) begin
      clear_column <= clear_pipe;
    end

    assign held        = clear_column ? '0 : value;
    assign merge_sum   = held ^ word_sum ^ word_carry;
    assign merge_carry = ((held & word_sum) | (held & word_carry) | (word_sum & word_carry)) << 1;

    always_ff @(posedge norm_clk) begin
      value <= merge_sum + merge_carry;
    end

    assign norm[column] = value;

  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else begin
      done <= last_pipe[1];
    end
  end

endmodule
