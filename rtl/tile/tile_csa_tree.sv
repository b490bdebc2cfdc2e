// ============================================================================
// tile_csa_tree.sv : carry-save reduction of several terms to two
// ============================================================================

module tile_csa_tree #(
  parameter int WIDTH  = 49,
  parameter int INPUTS = 4
) (
  input  logic [WIDTH-1:0] terms [INPUTS],
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] carry
);

  // Rows left after each level of full adders
  function automatic int rows_after(int levels);
    int count;
    count = INPUTS;
    for (int level = 0; level < levels; level++) begin
      if (count > 2) begin
        count = count - count / 3;
      end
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

  logic [WIDTH-1:0] rows [LEVELS+1][INPUTS];

  always_comb begin
    for (int row = 0; row < INPUTS; row++) begin
      rows[0][row] = terms[row];
    end
    for (int level = 0; level < LEVELS; level++) begin
      for (int row = 0; row < INPUTS; row++) begin
        rows[level+1][row] = '0;
      end
      for (int group = 0; group < rows_after(level) / 3; group++) begin
        rows[level+1][2*group] = rows[level][3*group] ^ rows[level][3*group+1] ^ rows[level][3*group+2];
        rows[level+1][2*group+1] = ((rows[level][3*group] & rows[level][3*group+1])
                                  | (rows[level][3*group] & rows[level][3*group+2])
                                  | (rows[level][3*group+1] & rows[level][3*group+2])) << 1;
      end
      for (int row = 3 * (rows_after(level) / 3); row < rows_after(level); row++) begin
        rows[level+1][row - rows_after(level) / 3] = rows[level][row];
      end
    end
  end

  if (INPUTS == 1) begin : g_single
    assign sum   = terms[0];
    assign carry = '0;
  end else begin : g_tree
    assign sum   = rows[LEVELS][0];
    assign carry = rows[LEVELS][1];
  end

endmodule
