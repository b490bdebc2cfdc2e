// ============================================================================
// tile_float_mul.sv : two-stage unsigned multiplier with offset
// ============================================================================

module tile_float_mul #(
  parameter int A_WIDTH = 18,
  parameter int B_WIDTH = 18,
  parameter int R_WIDTH = A_WIDTH + B_WIDTH
) (
  input  logic               clk,
  input  logic [A_WIDTH-1:0] a,
  input  logic [B_WIDTH-1:0] b,
  input  logic               invert,
  input  logic [R_WIDTH-1:0] offset,
  output logic [R_WIDTH-1:0] result
);

  // Everything is modulo 2^R_WIDTH, which is exact as long as the true
  // result fits

  // Rows left after a number of carry-save levels
  function automatic int rows_after(int levels);
    int count;
    count = B_WIDTH;
    for (int level = 0; level < levels; level++) begin
      count = count - count / 3;
    end
    return count;
  endfunction

  function automatic int level_count();
    int levels;
    levels = 0;
    while (rows_after(levels) > 2) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  // ==========================================================================
  // Stage 1: partial products reduced to carry-save form
  // ==========================================================================

  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    localparam int COUNT = rows_after(level);

    logic [R_WIDTH-1:0] rows [COUNT];

    if (level == 0) begin : g_products
      for (genvar row = 0; row < COUNT; row++) begin : g_row
        assign rows[row] = b[row] ? R_WIDTH'(a) << row : '0;
      end
    end else begin : g_reduce
      localparam int GROUPS = rows_after(level - 1) / 3;

      for (genvar group = 0; group < GROUPS; group++) begin : g_csa
        logic [R_WIDTH-1:0] x;
        logic [R_WIDTH-1:0] y;
        logic [R_WIDTH-1:0] z;
        assign x = g_level[level-1].rows[3*group];
        assign y = g_level[level-1].rows[3*group+1];
        assign z = g_level[level-1].rows[3*group+2];
        assign rows[2*group] = x ^ y ^ z;
        assign rows[2*group+1] = ((x & y) | (x & z) | (y & z)) << 1;
      end

      for (genvar row = 2 * GROUPS; row < COUNT; row++) begin : g_pass
        assign rows[row] = g_level[level-1].rows[row+GROUPS];
      end
    end
  end

  logic [R_WIDTH-1:0] sum_q;
  logic [R_WIDTH-1:0] carry_q;
  logic [R_WIDTH-1:0] offset_q;
  logic               invert_q;

  // The offset is subtracted as offset + ~sum + ~carry + 2
  always_ff @(posedge clk) begin
    sum_q <= g_level[LEVELS].rows[0];
    carry_q <= g_level[LEVELS].rows[1];
    invert_q <= invert;
    offset_q <= invert ? offset + R_WIDTH'(2) : offset;
  end

  // ==========================================================================
  // Stage 2: carry-propagate add
  // ==========================================================================

  logic [R_WIDTH-1:0] x2;
  logic [R_WIDTH-1:0] y2;
  logic [R_WIDTH-1:0] half_sum;
  logic [R_WIDTH-1:0] half_carry;

  assign x2 = sum_q ^ {R_WIDTH{invert_q}};
  assign y2 = carry_q ^ {R_WIDTH{invert_q}};
  assign half_sum = x2 ^ y2 ^ offset_q;
  assign half_carry = ((x2 & y2) | (x2 & offset_q) | (y2 & offset_q)) << 1;
  assign result = half_sum + half_carry;

endmodule
