// ============================================================================
// tile_booth.sv : signed 16x16 product in carry-save form
// ============================================================================

module tile_booth #(
  parameter int WIDTH = 34
) (
  input  logic signed [15:0] x,
  input  logic signed [15:0] y,
  input  logic               negate,
  output logic [WIDTH-1:0]   sum,
  output logic [WIDTH-1:0]   carry
);

  localparam int DIGITS = 8;
  localparam int ROWS   = DIGITS + 1;

  // Radix-4 digits of y. A negative row is the inverted multiple plus one
  // at its own weight, and the ones of all rows form the last row. The
  // negate input flips the sign of every digit, so the product is negated
  // without a carry chain.
  logic [WIDTH-1:0] rows [ROWS];
  logic [WIDTH-1:0] ones;
  logic [16:0]      y_ext;

  assign y_ext = {y, 1'b0};

  always_comb begin
    ones = '0;
    for (int digit = 0; digit < DIGITS; digit++) begin
      logic              bit_high;
      logic              bit_mid;
      logic              bit_low;
      logic              single;
      logic              double;
      logic              negative;
      logic signed [16:0] multiple;
      logic [WIDTH-1:0]  wide;

      bit_high = y_ext[2*digit+2];
      bit_mid  = y_ext[2*digit+1];
      bit_low  = y_ext[2*digit];
      single   = bit_mid ^ bit_low;
      double   = (bit_high & ~bit_mid & ~bit_low) | (~bit_high & bit_mid & bit_low);
      negative = bit_high ^ negate;

      if (single) begin
        multiple = 17'(x);
      end else if (double) begin
        multiple = 17'(x) <<< 1;
      end else begin
        multiple = '0;
      end

      wide = WIDTH'(multiple);
      if (negative) begin
        wide = ~wide;
      end
      rows[digit]     = wide << (2 * digit);
      ones[2 * digit] = negative;
    end
    rows[DIGITS] = ones;
  end

  tile_csa_tree #(
    .WIDTH  (WIDTH),
    .INPUTS (ROWS)
  ) u_tree (
    .terms (rows),
    .sum   (sum),
    .carry (carry)
  );

endmodule
