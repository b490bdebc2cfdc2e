// ============================================================================
// tile_lane.sv : complex multiply and wide update of one lane
// ============================================================================

module tile_lane
  import bdp_pkg::*;
(
  input  logic                           clk,

  // Operand sources, one complex value each
  input  logic [2*ELEM_BITS-1:0]         buf_value [BUFFERS],
  input  logic [2*ELEM_BITS-1:0]         read_value,
  input  logic [2*ELEM_BITS-1:0]         broadcast,

  // Operand select, with the operand register load
  input  logic [2:0]                     sel_a,
  input  logic [2:0]                     sel_b,
  input  logic [2:0]                     sel_e,

  // Controls aligned to the stage that uses them
  input  logic                           m1_conj_e,
  input  logic                           m1_conj_a,
  input  logic                           m1_conj_b,
  input  logic                           m1_negate,
  input  logic [4:0]                     w1_e_shift,
  input  logic [1:0]                     w1_x_sel,
  input  logic [4:0]                     w1_y_shift,
  input  logic                           w1_y_right,
  input  logic                           w1_y_invert,
  input  logic                           w2_carry,
  input  logic                           w2_guard,

  output logic signed [PRODUCT_BITS-1:0] product_re,
  output logic signed [PRODUCT_BITS-1:0] product_im,
  output logic signed [WIDE_BITS-1:0]    wide_re,
  output logic signed [WIDE_BITS-1:0]    wide_im
);

  // --------------------------------------------------------------------------
  // Operand select
  // --------------------------------------------------------------------------

  function automatic logic [2*ELEM_BITS-1:0] pick(
    input  logic [2:0]             sel,
    input  logic [2*ELEM_BITS-1:0] buffers [BUFFERS],
    input  logic [2*ELEM_BITS-1:0] read,
    input  logic [2*ELEM_BITS-1:0] constant
  );
    case (sel)
      SRC_BROADCAST: pick = constant;
      SRC_READ:      pick = read;
      SRC_BUF0:      pick = buffers[0];
      SRC_BUF1:      pick = buffers[1];
      SRC_BUF2:      pick = buffers[2];
      SRC_BUF3:      pick = buffers[3];
      default:       pick = '0;
    endcase
  endfunction

  logic signed [ELEM_BITS-1:0] a_re;
  logic signed [ELEM_BITS-1:0] a_im;
  logic signed [ELEM_BITS-1:0] b_re;
  logic signed [ELEM_BITS-1:0] b_im;
  logic signed [ELEM_BITS-1:0] e_re;
  logic signed [ELEM_BITS-1:0] e_im;

  always_ff @(posedge clk) begin
    {a_im, a_re} <= pick(sel_a, buf_value, read_value, broadcast);
    {b_im, b_re} <= pick(sel_b, buf_value, read_value, broadcast);
    {e_im, e_re} <= pick(sel_e, buf_value, read_value, broadcast);
  end

  // --------------------------------------------------------------------------
  // M1: real products in carry-save form
  // --------------------------------------------------------------------------

  // (ar + j sa ai)(br + j sb bi) = ar br - sa sb ai bi + j (sb ar bi + sa ai br).
  // Conjugation and negation flip partial products inside the multipliers,
  // so that no 16-bit operand is ever negated. Sums are kept modulo 2^33,
  // which holds every complex product exactly.
  localparam int CS_BITS = PRODUCT_BITS;

  logic signed [ELEM_BITS-1:0] mul_x [4];
  logic signed [ELEM_BITS-1:0] mul_y [4];
  logic                        mul_negate [4];

  assign mul_x[0]      = a_re;
  assign mul_y[0]      = b_re;
  assign mul_negate[0] = m1_negate;
  assign mul_x[1]      = a_im;
  assign mul_y[1]      = b_im;
  assign mul_negate[1] = (m1_conj_a ~^ m1_conj_b) ^ m1_negate;
  assign mul_x[2]      = a_re;
  assign mul_y[2]      = b_im;
  assign mul_negate[2] = m1_conj_b ^ m1_negate;
  assign mul_x[3]      = a_im;
  assign mul_y[3]      = b_re;
  assign mul_negate[3] = m1_conj_a ^ m1_negate;

  logic [CS_BITS-1:0] part_sum [4];
  logic [CS_BITS-1:0] part_carry [4];

  for (genvar index = 0; index < 4; index++) begin : g_product

    logic [CS_BITS-1:0] booth_sum;
    logic [CS_BITS-1:0] booth_carry;

    tile_booth #(
      .WIDTH (CS_BITS)
    ) u_booth (
      .x      (mul_x[index]),
      .y      (mul_y[index]),
      .negate (mul_negate[index]),
      .sum    (booth_sum),
      .carry  (booth_carry)
    );

    always_ff @(posedge clk) begin
      part_sum[index]   <= booth_sum;
      part_carry[index] <= booth_carry;
    end

  end

  // Element, conjugated into 17 bits so that -1.0 stays exact
  logic signed [ELEM_BITS:0] element_re_m1;
  logic signed [ELEM_BITS:0] element_im_m1;

  always_ff @(posedge clk) begin
    element_re_m1 <= (ELEM_BITS+1)'(e_re);
    if (m1_conj_e) begin
      element_im_m1 <= -(ELEM_BITS+1)'(e_im);
    end else begin
      element_im_m1 <= (ELEM_BITS+1)'(e_im);
    end
  end

  // --------------------------------------------------------------------------
  // M2: complex combine
  // --------------------------------------------------------------------------

  logic [CS_BITS-1:0] re_terms [4];
  logic [CS_BITS-1:0] im_terms [4];
  logic [CS_BITS-1:0] re_sum;
  logic [CS_BITS-1:0] re_carry;
  logic [CS_BITS-1:0] im_sum;
  logic [CS_BITS-1:0] im_carry;

  assign re_terms = '{part_sum[0], part_carry[0], part_sum[1], part_carry[1]};
  assign im_terms = '{part_sum[2], part_carry[2], part_sum[3], part_carry[3]};

  tile_csa_tree #(
    .WIDTH  (CS_BITS),
    .INPUTS (4)
  ) u_combine_re (
    .terms (re_terms),
    .sum   (re_sum),
    .carry (re_carry)
  );

  tile_csa_tree #(
    .WIDTH  (CS_BITS),
    .INPUTS (4)
  ) u_combine_im (
    .terms (im_terms),
    .sum   (im_sum),
    .carry (im_carry)
  );

  logic [CS_BITS-1:0]             total_re;
  logic [CS_BITS-1:0]             total_im;
  logic signed [PRODUCT_BITS-1:0] product_re_m2;
  logic signed [PRODUCT_BITS-1:0] product_im_m2;

  assign total_re = re_sum + re_carry;
  assign total_im = im_sum + im_carry;

  always_ff @(posedge clk) begin
    product_re_m2 <= total_re;
    product_im_m2 <= total_im;
  end

  logic signed [ELEM_BITS:0] element_re_m2;
  logic signed [ELEM_BITS:0] element_im_m2;

  always_ff @(posedge clk) begin
    element_re_m2 <= element_re_m1;
    element_im_m2 <= element_im_m1;
  end

  // --------------------------------------------------------------------------
  // M3: product register, the lane output to the accumulators
  // --------------------------------------------------------------------------

  logic signed [ELEM_BITS:0] element_re_m3;
  logic signed [ELEM_BITS:0] element_im_m3;

  always_ff @(posedge clk) begin
    product_re    <= product_re_m2;
    product_im    <= product_im_m2;
    element_re_m3 <= element_re_m2;
    element_im_m3 <= element_im_m2;
  end

  // --------------------------------------------------------------------------
  // W1: align the two terms of the write-back sum
  // --------------------------------------------------------------------------

  // Rotation pairs two products of consecutive cycles
  logic signed [PRODUCT_BITS-1:0] previous_re;
  logic signed [PRODUCT_BITS-1:0] previous_im;

  always_ff @(posedge clk) begin
    previous_re <= product_re;
    previous_im <= product_im;
  end

  // Right shift that keeps the dropped bits as a sticky bit 0. With the
  // other term shifted left by at least one, the sum then rounds as the
  // exact sum does. A product of at most 2^31 gives the same result for
  // every shift from 31 on.
  function automatic logic [WIDE_BITS-1:0] sticky_right(
    input logic signed [PRODUCT_BITS-1:0] value,
    input logic [4:0]                     shift
  );
    logic [PRODUCT_BITS-1:0] dropped;
    logic [WIDE_BITS-1:0]    kept;
    dropped = value & ~({PRODUCT_BITS{1'b1}} << shift);
    kept    = WIDE_BITS'(value >>> shift);
    return {kept[WIDE_BITS-1:1], kept[0] | (|dropped)};
  endfunction

  logic [WIDE_BITS-1:0] shifted_re;
  logic [WIDE_BITS-1:0] shifted_im;
  logic [WIDE_BITS-1:0] first_re;
  logic [WIDE_BITS-1:0] first_im;

  always_comb begin
    if (w1_y_right) begin
      shifted_re = sticky_right(product_re, w1_y_shift);
      shifted_im = sticky_right(product_im, w1_y_shift);
    end else begin
      shifted_re = WIDE_BITS'(product_re) << w1_y_shift;
      shifted_im = WIDE_BITS'(product_im) << w1_y_shift;
    end
  end

  // The element or the previous product, shifted left
  always_comb begin
    if (w1_x_sel == X_PREVIOUS) begin
      first_re = WIDE_BITS'(previous_re);
      first_im = WIDE_BITS'(previous_im);
    end else begin
      first_re = WIDE_BITS'(element_re_m3);
      first_im = WIDE_BITS'(element_im_m3);
    end
  end

  logic [WIDE_BITS-1:0] x_re;
  logic [WIDE_BITS-1:0] x_im;
  logic [WIDE_BITS-1:0] y_re;
  logic [WIDE_BITS-1:0] y_im;

  always_ff @(posedge clk) begin
    if (w1_x_sel == X_ZERO) begin
      x_re <= '0;
      x_im <= '0;
    end else begin
      x_re <= first_re << w1_e_shift;
      x_im <= first_im << w1_e_shift;
    end
    y_re <= shifted_re ^ {WIDE_BITS{w1_y_invert}};
    y_im <= shifted_im ^ {WIDE_BITS{w1_y_invert}};
  end

  // --------------------------------------------------------------------------
  // W2: wide sum
  // --------------------------------------------------------------------------

  // A rotation sum carries ROTATE_GUARD extra bits, dropped here with a
  // sticky bit so that the write-back rounds at the usual 15 bits
  logic [WIDE_BITS-1:0] sum_re;
  logic [WIDE_BITS-1:0] sum_im;

  assign sum_re = x_re + y_re + WIDE_BITS'(w2_carry);
  assign sum_im = x_im + y_im + WIDE_BITS'(w2_carry);

  always_ff @(posedge clk) begin
    if (w2_guard) begin
      wide_re <= {{ROTATE_GUARD{sum_re[WIDE_BITS-1]}}, sum_re[WIDE_BITS-1:ROTATE_GUARD+1],
                  sum_re[ROTATE_GUARD] | (|sum_re[ROTATE_GUARD-1:0])};
      wide_im <= {{ROTATE_GUARD{sum_im[WIDE_BITS-1]}}, sum_im[WIDE_BITS-1:ROTATE_GUARD+1],
                  sum_im[ROTATE_GUARD] | (|sum_im[ROTATE_GUARD-1:0])};
    end else begin
      wide_re <= sum_re;
      wide_im <= sum_im;
    end
  end

endmodule
