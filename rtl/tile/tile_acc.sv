// ============================================================================
// tile_acc.sv : lane sum and 48-bit complex accumulators
// ============================================================================

module tile_acc
  import bdp_pkg::*;
#(
  parameter int ACCUMULATORS = 2
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,
  input  logic signed [PRODUCT_BITS-1:0] product_re [LANES],
  input  logic signed [PRODUCT_BITS-1:0] product_im [LANES],
  input  logic [ACCUMULATORS-1:0]        acc_enable,
  input  logic                           acc_clear_early,
  output logic signed [ACC_BITS-1:0]     acc_re [ACCUMULATORS],
  output logic signed [ACC_BITS-1:0]     acc_im [ACCUMULATORS],
  output logic                           sat_event
);

  // One guard bit above the accumulator, so that the sum of the
  // accumulator and any lane sum is exact before the saturation check.
  localparam int SUM_BITS = ACC_BITS + 1;

  localparam logic signed [ACC_BITS-1:0] ACC_MAX = {1'b0, {(ACC_BITS-1){1'b1}}};
  localparam logic signed [ACC_BITS-1:0] ACC_MIN = {1'b1, {(ACC_BITS-1){1'b0}}};

  // --------------------------------------------------------------------------
  // Lane sum in carry-save form
  // --------------------------------------------------------------------------

  logic [SUM_BITS-1:0] term_re [LANES];
  logic [SUM_BITS-1:0] term_im [LANES];

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      term_re[lane] = SUM_BITS'(product_re[lane]);
      term_im[lane] = SUM_BITS'(product_im[lane]);
    end
  end

  logic [SUM_BITS-1:0] tree_sum_re;
  logic [SUM_BITS-1:0] tree_carry_re;
  logic [SUM_BITS-1:0] tree_sum_im;
  logic [SUM_BITS-1:0] tree_carry_im;

  tile_csa_tree #(
    .WIDTH  (SUM_BITS),
    .INPUTS (LANES)
  ) u_tree_re (
    .terms (term_re),
    .sum   (tree_sum_re),
    .carry (tree_carry_re)
  );

  tile_csa_tree #(
    .WIDTH  (SUM_BITS),
    .INPUTS (LANES)
  ) u_tree_im (
    .terms (term_im),
    .sum   (tree_sum_im),
    .carry (tree_carry_im)
  );

  logic [SUM_BITS-1:0] lane_sum_re;
  logic [SUM_BITS-1:0] lane_carry_re;
  logic [SUM_BITS-1:0] lane_sum_im;
  logic [SUM_BITS-1:0] lane_carry_im;

  always_ff @(posedge clk) begin
    lane_sum_re   <= tree_sum_re;
    lane_carry_re <= tree_carry_re;
    lane_sum_im   <= tree_sum_im;
    lane_carry_im <= tree_carry_im;
  end

  // --------------------------------------------------------------------------
  // Accumulator loops
  // --------------------------------------------------------------------------

  logic [ACCUMULATORS-1:0] overflow;

  for (genvar index = 0; index < ACCUMULATORS; index++) begin : g_acc

    logic                       acc_clk;
    logic signed [ACC_BITS-1:0] value_re;
    logic signed [ACC_BITS-1:0] value_im;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (acc_enable[index]),
      .test_enable (scan_en),
      .gated_clk   (acc_clk)
    );

    // Clear, registered here once for each half so that the wide fan-out
    // to the loop starts at its own flop
    logic clear_re;
    logic clear_im;

    always_ff @(posedge clk) begin
      clear_re <= acc_clear_early;
      clear_im <= acc_clear_early;
    end

    logic [SUM_BITS-1:0] held_re;
    logic [SUM_BITS-1:0] held_im;

    assign held_re = clear_re ? '0 : SUM_BITS'(value_re);
    assign held_im = clear_im ? '0 : SUM_BITS'(value_im);

    // Three terms into two
    logic [SUM_BITS-1:0] merge_sum_re;
    logic [SUM_BITS-1:0] merge_carry_re;
    logic [SUM_BITS-1:0] merge_sum_im;
    logic [SUM_BITS-1:0] merge_carry_im;

    assign merge_sum_re   = held_re ^ lane_sum_re ^ lane_carry_re;
    assign merge_carry_re = ((held_re & lane_sum_re) | (held_re & lane_carry_re) | (lane_sum_re & lane_carry_re)) << 1;
    assign merge_sum_im   = held_im ^ lane_sum_im ^ lane_carry_im;
    assign merge_carry_im = ((held_im & lane_sum_im) | (held_im & lane_carry_im) | (lane_sum_im & lane_carry_im)) << 1;

    // Carry-propagate add
    logic signed [SUM_BITS-1:0] total_re;
    logic signed [SUM_BITS-1:0] total_im;

    assign total_re = merge_sum_re + merge_carry_re;
    assign total_im = merge_sum_im + merge_carry_im;

    // Saturation select
    logic over_re;
    logic over_im;

    assign over_re = total_re[SUM_BITS-1] ^ total_re[SUM_BITS-2];
    assign over_im = total_im[SUM_BITS-1] ^ total_im[SUM_BITS-2];

    always_ff @(posedge acc_clk) begin
      if (over_re) begin
        value_re <= total_re[SUM_BITS-1] ? ACC_MIN : ACC_MAX;
      end else begin
        value_re <= total_re[ACC_BITS-1:0];
      end
      if (over_im) begin
        value_im <= total_im[SUM_BITS-1] ? ACC_MIN : ACC_MAX;
      end else begin
        value_im <= total_im[ACC_BITS-1:0];
      end
    end

    assign acc_re[index] = value_re;
    assign acc_im[index] = value_im;

    assign overflow[index] = acc_enable[index] & (over_re | over_im);

  end

  // Sticky flag is kept by the sequencer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sat_event <= 1'b0;
    end else begin
      sat_event <= |overflow;
    end
  end

endmodule
