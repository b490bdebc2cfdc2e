// ============================================================================
// tile_seq.sv : phase sequencer, loops, addresses and lane control
// ============================================================================

module tile_seq
  import bdp_pkg::*;
(
  input  logic                       clk,
  input  logic                       lane_clk,
  input  logic                       rst_n,

  // Job
  input  logic                       start,
  input  logic [1:0]                 user,
  input  logic [15:0]                eps,
  input  logic [2:0]                 max_sweeps,
  output logic                       finish,
  output logic [2:0]                 sweeps,
  output logic                       saturated,

  // SRAM port
  output logic                       read_request,
  output logic [ADDR_BITS-1:0]       read_addr,
  output logic                       write_request,
  output logic [ADDR_BITS-1:0]       write_addr,
  input  logic [WORD_BITS-1:0]       read_word,

  // Buffers
  output logic [2:0]                 buf_read_word,
  output logic                       buf_write_enable [BUFFERS],
  output logic [2:0]                 buf_write_word [BUFFERS],
  output logic [LANES-1:0]           buf_write_lanes [BUFFERS],
  output logic [WORD_BITS-1:0]       buf_write_data [BUFFERS],

  // Lanes
  output logic [2:0]                 sel_a,
  output logic [2:0]                 sel_b,
  output logic [2:0]                 sel_e,
  output logic [2*ELEM_BITS-1:0]     broadcast,
  output logic                       m1_conj_e,
  output logic                       m1_conj_a,
  output logic                       m1_conj_b,
  output logic                       m1_negate,
  output logic [4:0]                 w1_e_shift,
  output logic [1:0]                 w1_x_sel,
  output logic [4:0]                 w1_y_shift,
  output logic                       w1_y_right,
  output logic                       w1_y_invert,
  output logic                       w2_carry,
  output logic                       w2_guard,
  output logic                       lane_enable,

  // Accumulators and write-back
  output logic [1:0]                 acc_enable,
  output logic                       acc_clear_early,
  input  logic signed [ACC_BITS-1:0] acc_re [2],
  input  logic signed [ACC_BITS-1:0] acc_im [2],
  input  logic                       acc_sat,
  output logic                       result_valid,
  input  logic [WORD_BITS-1:0]       result_word,
  input  logic                       result_sat,

  // Write-back norms
  output logic                       norm_add,
  output logic [LANES-1:0]           norm_mask,
  output logic [1:0]                 norm_index,
  output logic                       norm_clear,
  output logic                       norm_last,
  input  logic [NORM_BITS-1:0]       norm [BUFFERS],
  input  logic                       norm_done,

  // Norm and rotation unit
  output logic                       hh_start,
  output logic [47:0]                hh_norm,
  output logic signed [15:0]         hh_pivot_re,
  output logic signed [15:0]         hh_pivot_im,
  output logic signed [5:0]          hh_exp_x,
  output logic signed [5:0]          hh_exp_col,
  input  logic                       hh_done,
  input  logic signed [15:0]         hh_v0_re,
  input  logic signed [15:0]         hh_v0_im,
  input  logic [17:0]                hh_tau_mag,
  input  logic signed [9:0]          hh_tau_exp,
  output logic                       upd_start,
  output logic signed [47:0]         upd_inner_re,
  output logic signed [47:0]         upd_inner_im,
  output logic [17:0]                upd_tau_mag,
  output logic signed [9:0]          upd_tau_exp,
  output logic signed [7:0]          upd_exp_inner,
  output logic signed [7:0]          upd_exp_base,
  input  logic                       upd_done,
  input  logic signed [15:0]         upd_scalar_re,
  input  logic signed [15:0]         upd_scalar_im,
  input  logic [3:0]                 upd_shift,
  output logic                       jac_start,
  output logic [47:0]                jac_norm_p0,
  output logic [47:0]                jac_norm_q0,
  output logic signed [47:0]         jac_cross_re0,
  output logic signed [47:0]         jac_cross_im0,
  output logic [47:0]                jac_norm_p1,
  output logic [47:0]                jac_norm_q1,
  output logic signed [47:0]         jac_cross_re1,
  output logic signed [47:0]         jac_cross_im1,
  output logic [15:0]                jac_eps,
  output logic signed [47:0]         jac_diff0,
  output logic signed [47:0]         jac_diff1,
  output logic signed [5:0]          jac_diff_exp0,
  output logic signed [5:0]          jac_diff_exp1,
  input  logic                       jac_done,
  input  logic                       jac_rotate0,
  input  logic signed [15:0]         jac_cos0,
  input  logic signed [15:0]         jac_sin_re0,
  input  logic signed [15:0]         jac_sin_im0,
  input  logic                       jac_rotate1,
  input  logic signed [15:0]         jac_cos1,
  input  logic signed [15:0]         jac_sin_re1,
  input  logic signed [15:0]         jac_sin_im1,
  input  logic signed [5:0]          jac_sin_exp0,
  input  logic signed [5:0]          jac_sin_exp1,
  output logic                       nrm_start,
  output logic [47:0]                nrm_norm,
  output logic signed [5:0]          nrm_exp,
  input  logic                       nrm_done,
  input  logic [14:0]                nrm_scale,
  input  logic [3:0]                 nrm_shift,
  input  logic                       nrm_zero
);

  // ==========================================================================
  // Encodings
  // ==========================================================================

  typedef enum logic [2:0] {
    PHASE_IDLE,
    PHASE_NORM,
    PHASE_QR,
    PHASE_PROJECTION,
    PHASE_JACOBI,
    PHASE_SCALE,
    PHASE_BACK,
    PHASE_FINISH
  } phase_t;

  typedef enum logic [1:0] {
    ITEM_CONV,
    ITEM_QR,
    ITEM_REF,
    ITEM_BACK
  } item_kind_t;

  typedef struct packed {
    logic       valid;
    item_kind_t kind;
    logic [3:0] step;
    logic [3:0] column;
    logic       parity;
  } item_t;

  typedef enum logic [2:0] {
    JACOBI_CROSS,
    JACOBI_WAIT,
    JACOBI_PREPARE,
    JACOBI_ROTATE,
    JACOBI_DRAIN
  } jacobi_state_t;

  typedef enum logic [1:0] {
    SCALE_START,
    SCALE_WAIT,
    SCALE_ISSUE,
    SCALE_DRAIN
  } scale_state_t;

  // Read destinations
  typedef enum logic [1:0] {
    FETCH_NORM,
    FETCH_PROJECTION,
    FETCH_COLUMN,
    FETCH_REFLECTOR
  } fetch_kind_t;

  localparam logic [2:0] BROADCAST_ZERO   = 3'd0;
  localparam logic [2:0] BROADCAST_SCALAR = 3'd1;
  localparam logic [2:0] BROADCAST_COS    = 3'd2;
  localparam logic [2:0] BROADCAST_SIN    = 3'd3;
  localparam logic [2:0] BROADCAST_SCALE  = 3'd4;

  localparam int FINAL_STEP = REFLECTORS - 1;

  // ==========================================================================
  // Helpers
  // ==========================================================================

  // Channel row of a working column, the other users' rows first
  function automatic logic [3:0] row_of(input logic [3:0] column, input logic [1:0] owner);
    logic [1:0] group;
    if (column >= 4'd12) begin
      return {owner, column[1:0]};
    end
    group = column[3:2];
    if (group >= owner) begin
      group = group + 2'd1;
    end
    return {group, column[1:0]};
  endfunction

  // Smallest e with norm < 2^(28 + 2e), within the exponent range
  function automatic logic signed [3:0] column_exponent(input logic [ACC_BITS-1:0] value);
    logic signed [3:0] result;
    result = 4'(EXP_MAX);
    for (int candidate = EXP_MAX - 1; candidate >= EXP_MIN; candidate--) begin
      if ((value >> (28 + 2 * candidate)) == '0) begin
        result = 4'(candidate);
      end
    end
    return result;
  endfunction

  // Lanes of word whose rows lie below a limit
  function automatic logic [LANES-1:0] rows_below(input logic [2:0] word, input logic [4:0] limit);
    logic [LANES-1:0] mask;
    for (int lane = 0; lane < LANES; lane++) begin
      mask[lane] = ({word, 2'(lane)} < limit);
    end
    return mask;
  endfunction

  // Index into the per-reflector registers; steps above the last never occur
  function automatic logic [3:0] reflector(input logic [3:0] step);
    return (step < 4'(REFLECTORS)) ? step : 4'd0;
  endfunction

  function automatic logic [2:0] source_buffer(input logic [1:0] index);
    return {1'b1, index};
  endfunction

  function automatic logic [5:0] bit_length(input logic [NORM_BITS-1:0] value);
    logic [5:0] length;
    length = '0;
    for (int position = 0; position < NORM_BITS; position++) begin
      if (value[position]) begin
        length = 6'(position + 1);
      end
    end
    return length;
  endfunction

  // Larger magnitude of the two parts of sigma
  function automatic logic [16:0] larger_part(input logic signed [15:0] first, input logic signed [15:0] second);
    logic [16:0] first_abs;
    logic [16:0] second_abs;
    first_abs  = first[15] ? 17'(-17'(first)) : 17'(first);
    second_abs = second[15] ? 17'(-17'(second)) : 17'(second);
    return (first_abs > second_abs) ? first_abs : second_abs;
  endfunction

  // Lane shift of a rotation term, left when positive, right when negative,
  // held to 31 either way
  function automatic logic [5:0] term_shift(input logic signed [7:0] shift);
    if (shift < 0) begin
      return {1'b1, (shift < -8'sd31) ? 5'd31 : 5'(-shift)};
    end
    return {1'b0, (shift > 8'sd31) ? 5'd31 : 5'(shift)};
  endfunction

  // Exponent of a rotated column: ceil((A - 57) / 2) for the bound 2^(A+2)
  // of its exact squared norm, held to the lower end of the range
  function automatic logic signed [4:0] rotated_exponent(
    input logic signed [9:0] own,
    input logic signed [9:0] other
  );
    logic signed [9:0] widest;
    logic signed [9:0] exponent;
    widest   = (own > other) ? own : other;
    exponent = (widest - 10'sd56) >>> 1;
    return (exponent < 10'(JACOBI_EXP_MIN)) ? 5'(JACOBI_EXP_MIN) : 5'(exponent);
  endfunction

  // ==========================================================================
  // Job registers
  // ==========================================================================

  phase_t      phase;
  logic [1:0]  user_q;
  logic [15:0] eps_q;
  logic [2:0]  limit_q;
  logic [7:0]  count;

  logic signed [3:0]  exponent [16];
  logic [17:0]        tau_mag [REFLECTORS];
  logic signed [9:0]  tau_exp [REFLECTORS];
  logic [31:0]        v0 [REFLECTORS];

  assign jac_eps = eps_q;

  // ==========================================================================
  // Issue bundle, computed each cycle
  // ==========================================================================

  logic             issue_valid;
  logic [2:0]       issue_word;
  logic [2:0]       issue_sel_a;
  logic [2:0]       issue_sel_b;
  logic [2:0]       issue_sel_e;
  logic [2:0]       issue_broadcast;
  logic             issue_pair;
  logic             issue_conj_e;
  logic [4:0]       issue_e_shift;
  logic             issue_conj_a;
  logic             issue_conj_b;
  logic [1:0]       issue_x_sel;
  logic [4:0]       issue_y_shift;
  logic             issue_y_invert;
  logic             issue_negate;
  logic             issue_y_right;
  logic             issue_guard;
  logic [1:0]       issue_acc_enable;
  logic             issue_acc_clear;
  logic             issue_result;
  logic             issue_mem_write;
  logic [7:0]       issue_mem_addr;
  logic             issue_buf_write;
  logic [1:0]       issue_buf_index;
  logic [2:0]       issue_buf_word;
  logic [LANES-1:0] issue_buf_zero;
  logic             issue_norm;
  logic [1:0]       issue_norm_index;
  logic [LANES-1:0] issue_norm_mask;
  logic             issue_norm_clear;
  logic             issue_norm_last;
  logic             issue_pivot;
  logic [1:0]       issue_pivot_lane;
  logic             issue_capture_last;
  logic             issue_exponent;
  logic [3:0]       issue_exponent_column;

  // Read request and its tag
  logic             fetch_valid;
  logic [7:0]       fetch_addr;
  fetch_kind_t      fetch_kind;
  logic [3:0]       fetch_column;
  logic [2:0]       fetch_word;
  logic [1:0]       fetch_buffer;
  logic [3:0]       fetch_step;

  // ==========================================================================
  // Read tag pipeline
  // ==========================================================================

  // Stage 4 issues lane work on read data, stage 5 holds the data
  logic        fetched_valid [1:5];
  fetch_kind_t fetched_kind [1:5];
  logic [3:0]  fetched_column [1:5];
  logic [2:0]  fetched_word [1:5];
  logic [1:0]  fetched_buffer [1:5];
  logic [3:0]  fetched_step [1:5];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int stage = 1; stage <= 5; stage++) begin
        fetched_valid[stage] <= 1'b0;
      end
    end else begin
      fetched_valid[1] <= fetch_valid;
      for (int stage = 2; stage <= 5; stage++) begin
        fetched_valid[stage] <= fetched_valid[stage-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    fetched_kind[1]   <= fetch_kind;
    fetched_column[1] <= fetch_column;
    fetched_word[1]   <= fetch_word;
    fetched_buffer[1] <= fetch_buffer;
    fetched_step[1]   <= fetch_step;
    for (int stage = 2; stage <= 5; stage++) begin
      fetched_kind[stage]   <= fetched_kind[stage-1];
      fetched_column[stage] <= fetched_column[stage-1];
      fetched_word[stage]   <= fetched_word[stage-1];
      fetched_buffer[stage] <= fetched_buffer[stage-1];
      fetched_step[stage]   <= fetched_step[stage-1];
    end
  end

  assign read_request = fetch_valid;
  assign read_addr    = fetch_addr;

  // ==========================================================================
  // Slot machine state for QR and back-application
  // ==========================================================================

  // A slot is 16 cycles. Cycles 0-7 run the inner product of item_inner,
  // cycles 8-15 read item_read and update item_update. The update writes reach
  // the pins in cycles 1-8 of the next slot, between the reads.
  logic [3:0] slot;
  item_t      item_read;
  item_t      item_inner;
  item_t      item_update;
  logic       parity_next;
  logic       next_first;
  logic       items_done;
  logic [3:0] next_step;
  logic [3:0] next_column;
  logic       reflector_ready;

  // Reflector capture and pivot element
  logic       capture_done;
  logic [3:0] capture_step;
  logic       v0_have;
  logic [3:0] hh_step;
  logic       hh_conj;
  logic       hh_pending;

  // Update scalars, one per item parity
  logic [31:0] scalar [2];
  logic [3:0]  scalar_shift [2];
  item_t       scalar_item;

  // Jacobi
  jacobi_state_t jacobi_state;
  logic [1:0]    round;
  logic          rotate_pair;
  logic          rotated_sweep;
  logic          rotate0_q;
  logic          rotate1_q;
  logic [1:0]    pair_p [2];
  logic [1:0]    pair_q [2];

  // Column exponents of B, and those of the rotated columns
  logic signed [4:0] layer_exp [BUFFERS];
  logic signed [4:0] next_exp [BUFFERS];
  logic [5:0]        norm_bits [BUFFERS];
  logic signed [9:0] own_term [BUFFERS];
  logic signed [9:0] partner_term [BUFFERS];
  logic              column_pair [BUFFERS];
  logic signed [9:0] sigma_term [2];
  logic [1:0]        partner_of [BUFFERS];
  logic              sine_first [BUFFERS];
  logic signed [7:0] first_base [BUFFERS];
  logic signed [7:0] second_base [BUFFERS];
  logic [5:0]        first_shift [BUFFERS];
  logic [5:0]        second_shift [BUFFERS];

  always_comb begin
    case (round)
      2'd1: begin
        pair_p[0] = 2'd0;
        pair_q[0] = 2'd2;
        pair_p[1] = 2'd1;
        pair_q[1] = 2'd3;
      end
      2'd2: begin
        pair_p[0] = 2'd0;
        pair_q[0] = 2'd3;
        pair_p[1] = 2'd1;
        pair_q[1] = 2'd2;
      end
      default: begin
        pair_p[0] = 2'd0;
        pair_q[0] = 2'd1;
        pair_p[1] = 2'd2;
        pair_q[1] = 2'd3;
      end
    endcase
  end

  // Normalization
  scale_state_t scale_state;
  logic [1:0]   layer;

  // ==========================================================================
  // Issue logic
  // ==========================================================================

  item_t      update_item;
  logic [2:0] update_word;
  logic [2:0] inner_word;
  logic [2:0] fetch_item_word;
  logic [4:0] capture_limit;
  logic       capture;
  logic [3:0] jacobi_word;
  logic [1:0] rotate_part;
  logic [1:0] rotate_p;
  logic [1:0] rotate_q;

  assign update_item     = item_update;
  assign update_word     = slot[2:0];
  assign inner_word      = slot[2:0];
  assign fetch_item_word = slot[2:0];
  assign capture_limit   = 5'(update_item.step) + 5'd1;
  assign capture         = (update_item.kind == ITEM_QR) && (update_item.column == update_item.step + 4'd1)
                           && (update_item.step < 4'(FINAL_STEP));
  assign jacobi_word = 4'd3 + 4'(count[4:2]);
  assign rotate_part = count[1:0];
  assign rotate_p    = pair_p[rotate_pair];
  assign rotate_q    = pair_q[rotate_pair];

  // Rotation terms. Output p' is c b_p - conj(sigma) b_q and output q' is
  // sigma b_p + c b_q. Each output has a cosine term of its own column and a
  // sine term of its partner, at the partner's exponent plus that of sigma.
  // The term with the larger exponent is issued first and shifted left by
  // at least one, the other may be shifted right with a sticky bit.
  logic       rotate_output;
  logic [1:0] output_column;
  logic [1:0] partner_column;
  logic       sine_term;

  assign rotate_output  = rotate_part[1];
  assign output_column  = rotate_output ? rotate_q : rotate_p;
  assign partner_column = rotate_output ? rotate_p : rotate_q;
  assign sine_term      = rotate_part[0] ^ sine_first[output_column];

  localparam logic [7:0] PROJECTION_WAIT = 8'd10;

  logic [7:0] projection_index;
  logic [1:0] projection_layer;
  logic [2:0] projection_word;

  assign projection_index = count - PROJECTION_WAIT;
  assign projection_layer = 2'(projection_index / 8'd5);
  assign projection_word  = 3'(8'd3 + projection_index % 8'd5);

  always_comb begin
    issue_valid           = 1'b0;
    issue_word            = '0;
    issue_sel_a           = SRC_ZERO;
    issue_sel_b           = SRC_ZERO;
    issue_sel_e           = SRC_ZERO;
    issue_broadcast       = BROADCAST_ZERO;
    issue_pair            = 1'b0;
    issue_conj_e          = 1'b0;
    issue_e_shift         = 5'd15;
    issue_conj_a          = 1'b0;
    issue_conj_b          = 1'b0;
    issue_x_sel           = X_ZERO;
    issue_y_shift         = '0;
    issue_y_invert        = 1'b0;
    issue_negate          = 1'b0;
    issue_y_right         = 1'b0;
    issue_guard           = 1'b0;
    issue_acc_enable      = '0;
    issue_acc_clear       = 1'b0;
    issue_result          = 1'b0;
    issue_mem_write       = 1'b0;
    issue_mem_addr        = '0;
    issue_buf_write       = 1'b0;
    issue_buf_index       = '0;
    issue_buf_word        = '0;
    issue_buf_zero        = '0;
    issue_norm            = 1'b0;
    issue_norm_index      = '0;
    issue_norm_mask       = '1;
    issue_norm_clear      = 1'b0;
    issue_norm_last       = 1'b0;
    issue_pivot           = 1'b0;
    issue_pivot_lane      = '0;
    issue_capture_last    = 1'b0;
    issue_exponent        = 1'b0;
    issue_exponent_column = '0;
    fetch_valid           = 1'b0;
    fetch_addr            = '0;
    fetch_kind            = FETCH_COLUMN;
    fetch_column          = '0;
    fetch_word            = '0;
    fetch_buffer          = '0;
    fetch_step            = '0;

    // ------------------------------------------------------------------------
    // Lane work driven by read data
    // ------------------------------------------------------------------------

    if (fetched_valid[4] && fetched_kind[4] == FETCH_NORM) begin
      // Squared norm of a raw column
      issue_valid           = 1'b1;
      issue_sel_a           = SRC_READ;
      issue_sel_b           = SRC_READ;
      issue_conj_a          = 1'b1;
      issue_acc_enable      = fetched_column[4][0] ? 2'b10 : 2'b01;
      issue_acc_clear       = (fetched_word[4] == 3'd0);
      issue_exponent        = (fetched_word[4] == 3'd7);
      issue_exponent_column = fetched_column[4];
    end

    if (fetched_valid[4] && fetched_kind[4] == FETCH_PROJECTION) begin
      // Projection load, each column at its own exponent
      issue_valid      = 1'b1;
      issue_sel_e      = SRC_READ;
      issue_x_sel      = X_ELEMENT;
      issue_result     = 1'b1;
      issue_buf_write  = 1'b1;
      issue_buf_index  = fetched_column[4][1:0];
      issue_buf_word   = fetched_word[4];
      issue_norm       = 1'b1;
      issue_norm_index = fetched_column[4][1:0];
      issue_norm_clear = (fetched_word[4] == 3'd3);
    end

    // ------------------------------------------------------------------------
    // Phases
    // ------------------------------------------------------------------------

    case (phase)

      PHASE_NORM: begin
        fetch_valid  = 1'b1;
        fetch_addr   = {1'b0, row_of(count[6:3], user_q), count[2:0]};
        fetch_kind   = FETCH_NORM;
        fetch_column = count[6:3];
        fetch_word   = count[2:0];
      end

      PHASE_QR,
      PHASE_BACK: begin
        // Inner product of item_inner
        if (slot < 4'd8 && item_inner.valid && (item_inner.kind == ITEM_QR || item_inner.kind == ITEM_BACK)) begin
          issue_valid      = 1'b1;
          issue_word       = inner_word;
          issue_sel_a      = source_buffer({1'b1, item_inner.step[0]});
          issue_sel_b      = source_buffer({1'b0, item_inner.parity});
          issue_conj_a     = 1'b1;
          issue_conj_b     = (item_inner.kind == ITEM_QR) && (item_inner.step == 4'd0);
          issue_acc_enable = item_inner.parity ? 2'b10 : 2'b01;
          issue_acc_clear  = (slot == 4'd0);
        end

        // Read of item_read
        if (slot >= 4'd8 && item_read.valid) begin
          fetch_valid = 1'b1;
          fetch_word  = fetch_item_word;
          fetch_step  = item_read.step;
          case (item_read.kind)
            ITEM_CONV: begin
              fetch_addr   = {1'b0, row_of(4'd0, user_q), fetch_item_word};
              fetch_kind   = FETCH_COLUMN;
              fetch_buffer = {1'b0, item_read.parity};
            end
            ITEM_QR: begin
              fetch_addr   = {1'b0, row_of(item_read.column, user_q), fetch_item_word};
              fetch_kind   = FETCH_COLUMN;
              fetch_buffer = {1'b0, item_read.parity};
            end
            ITEM_REF: begin
              fetch_addr   = {1'b0, row_of(item_read.step, user_q), fetch_item_word};
              fetch_kind   = FETCH_REFLECTOR;
              fetch_buffer = {1'b1, item_read.step[0]};
            end
            default: begin
              fetch_addr   = {1'b0, user_q, item_read.column[1:0], fetch_item_word};
              fetch_kind   = FETCH_COLUMN;
              fetch_buffer = {1'b0, item_read.parity};
            end
          endcase
        end

        // Update of item_update
        if (slot >= 4'd8 && update_item.valid && update_item.kind != ITEM_REF) begin
          issue_valid     = 1'b1;
          issue_word      = update_word;
          issue_sel_e     = source_buffer({1'b0, update_item.parity});
          issue_x_sel     = X_ELEMENT;
          issue_result    = 1'b1;
          issue_mem_write = 1'b1;
          case (update_item.kind)
            ITEM_CONV: begin
              // Raw column 0 converted to its exponent, kept as reflector 0
              issue_conj_e       = 1'b1;
              issue_e_shift      = 5'(5'sd15 - 5'(exponent[0]));
              issue_mem_addr     = {1'b0, row_of(4'd0, user_q), update_word};
              issue_buf_write    = 1'b1;
              issue_buf_index    = 2'd2;
              issue_buf_word     = update_word;
              issue_capture_last = (update_word == 3'd7);
            end
            ITEM_QR: begin
              issue_sel_a     = SRC_BROADCAST;
              issue_broadcast = BROADCAST_SCALAR;
              issue_pair      = update_item.parity;
              issue_sel_b     = source_buffer({1'b1, update_item.step[0]});
              issue_conj_e    = (update_item.step == 4'd0);
              issue_e_shift   = (update_item.step == 4'd0) ? 5'(5'sd15 - 5'(exponent[update_item.column])) : 5'd15;
              issue_y_shift   = 5'd3 + 5'(scalar_shift[update_item.parity]);
              issue_y_invert  = 1'b1;
              issue_mem_addr  = {1'b0, row_of(update_item.column, user_q), update_word};
              if (capture) begin
                // Column step+1 becomes the next reflector
                issue_buf_write    = 1'b1;
                issue_buf_index    = {1'b1, ~update_item.step[0]};
                issue_buf_word     = update_word;
                issue_buf_zero     = rows_below(update_word, capture_limit);
                issue_norm         = 1'b1;
                issue_norm_index   = 2'd0;
                issue_norm_mask    = ~rows_below(update_word, capture_limit);
                issue_norm_clear   = (update_word == 3'd0);
                issue_norm_last    = (update_word == 3'd7);
                issue_pivot        = (update_word == capture_limit[4:2]);
                issue_pivot_lane   = capture_limit[1:0];
                issue_capture_last = (update_word == 3'd7);
              end
            end
            default: begin
              issue_sel_a     = SRC_BROADCAST;
              issue_broadcast = BROADCAST_SCALAR;
              issue_pair      = update_item.parity;
              issue_sel_b     = source_buffer({1'b1, update_item.step[0]});
              issue_y_shift   = 5'd3 + 5'(scalar_shift[update_item.parity]);
              issue_y_invert  = 1'b1;
              issue_mem_addr  = {1'b0, user_q, update_item.column[1:0], update_word};
            end
          endcase
        end
      end

      PHASE_PROJECTION: begin
        // Waits for the last writes of the QR phase
        if (count >= PROJECTION_WAIT && count < PROJECTION_WAIT + 8'd20) begin
          fetch_valid  = 1'b1;
          fetch_kind   = FETCH_PROJECTION;
          fetch_column = {2'b00, projection_layer};
          fetch_word   = projection_word;
          fetch_addr   = {1'b0, user_q, projection_layer, projection_word};
        end
      end

      PHASE_JACOBI: begin
        if (jacobi_state == JACOBI_CROSS && count < 8'd10) begin
          // Cross products of both pairs
          issue_valid      = 1'b1;
          issue_word       = 3'(8'd3 + count % 8'd5);
          issue_sel_a      = source_buffer(pair_p[count >= 8'd5]);
          issue_sel_b      = source_buffer(pair_q[count >= 8'd5]);
          issue_conj_a     = 1'b1;
          issue_acc_enable = (count >= 8'd5) ? 2'b10 : 2'b01;
          issue_acc_clear  = (count == 8'd0) || (count == 8'd5);
        end
        if (jacobi_state == JACOBI_ROTATE) begin
          // Rotation, one product a cycle, new p then new q
          issue_valid     = 1'b1;
          issue_word      = jacobi_word[2:0];
          issue_sel_a     = SRC_BROADCAST;
          issue_pair      = rotate_pair;
          issue_sel_b     = source_buffer(sine_term ? partner_column : output_column);
          issue_conj_a    = !rotate_output && sine_term;
          issue_negate    = !rotate_output && sine_term;
          issue_broadcast = sine_term ? BROADCAST_SIN : BROADCAST_COS;
          issue_x_sel     = X_PREVIOUS;
          issue_e_shift   = first_shift[output_column][4:0];
          issue_y_shift   = second_shift[output_column][4:0];
          issue_y_right   = second_shift[output_column][5];
          issue_guard     = 1'b1;
          if (rotate_part[0]) begin
            issue_result     = 1'b1;
            issue_buf_write  = 1'b1;
            issue_buf_index  = rotate_part[1] ? rotate_q : rotate_p;
            issue_buf_word   = jacobi_word[2:0];
            issue_norm       = 1'b1;
            issue_norm_index = rotate_part[1] ? rotate_q : rotate_p;
            issue_norm_clear = (jacobi_word == 4'd3);
          end
        end
      end

      PHASE_SCALE: begin
        if (scale_state == SCALE_ISSUE) begin
          // Three zero words above the scaled projection
          issue_valid     = 1'b1;
          issue_word      = count[2:0];
          issue_result    = 1'b1;
          issue_mem_write = 1'b1;
          issue_mem_addr  = {1'b0, user_q, layer, count[2:0]};
          if (count[2:0] >= 3'd3) begin
            issue_sel_a     = SRC_BROADCAST;
            issue_broadcast = BROADCAST_SCALE;
            issue_sel_b     = source_buffer(layer);
            issue_y_shift   = 5'd16 - 5'(nrm_shift);
          end
        end
      end

      default: begin
      end

    endcase
  end

  // ==========================================================================
  // Lane control pipeline
  // ==========================================================================

  // Stage n holds what the datapath uses n cycles after the issue cycle.
  logic [2:0]       broadcast_select;
  logic             broadcast_pair;
  logic [15:0]      lane_stage1;
  logic [15:0]      lane_stage2;
  logic [12:0]      lane_stage3;
  logic [12:0]      lane_stage4;
  logic [12:0]      lane_stage5;
  logic             carry_stage6;
  logic [2:0]       rotate_stage1;
  logic [2:0]       rotate_stage [2:6];
  logic [3:0]       acc_pipe [1:6];
  logic             result_pipe_valid [1:7];
  logic             exponent_pipe [1:7];
  logic [3:0]       exponent_column_pipe [1:7];

  typedef struct packed {
    logic             mem_write;
    logic [7:0]       mem_addr;
    logic             buf_write;
    logic [1:0]       buf_index;
    logic [2:0]       buf_word;
    logic [LANES-1:0] buf_zero;
    logic             norm_add;
    logic [1:0]       norm_index;
    logic [LANES-1:0] norm_mask;
    logic             norm_clear;
    logic             norm_last;
    logic             pivot;
    logic [1:0]       pivot_lane;
    logic             capture_last;
  } result_tag_t;

  result_tag_t issue_result_tag;
  result_tag_t result_pipe [1:8];

  assign issue_result_tag = '{
    mem_write:    issue_mem_write,
    mem_addr:     issue_mem_addr,
    buf_write:    issue_buf_write,
    buf_index:    issue_buf_index,
    buf_word:     issue_buf_word,
    buf_zero:     issue_buf_zero,
    norm_add:     issue_norm,
    norm_index:   issue_norm_index,
    norm_mask:    issue_norm_mask,
    norm_clear:   issue_norm_clear,
    norm_last:    issue_norm_last,
    pivot:        issue_pivot,
    pivot_lane:   issue_pivot_lane,
    capture_last: issue_capture_last
  };

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int stage = 1; stage <= 6; stage++) begin
        acc_pipe[stage] <= '0;
      end
      for (int stage = 1; stage <= 7; stage++) begin
        result_pipe_valid[stage] <= 1'b0;
        exponent_pipe[stage]     <= 1'b0;
      end
      for (int stage = 1; stage <= 8; stage++) begin
        result_pipe[stage] <= '0;
      end
    end else begin
      acc_pipe[1]          <= {issue_valid, issue_acc_enable, issue_acc_clear};
      result_pipe_valid[1] <= issue_result;
      exponent_pipe[1]     <= issue_exponent;
      result_pipe[1]       <= issue_result_tag;
      for (int stage = 2; stage <= 6; stage++) begin
        acc_pipe[stage] <= acc_pipe[stage-1];
      end
      for (int stage = 2; stage <= 7; stage++) begin
        result_pipe_valid[stage] <= result_pipe_valid[stage-1];
        exponent_pipe[stage]     <= exponent_pipe[stage-1];
      end
      for (int stage = 2; stage <= 8; stage++) begin
        result_pipe[stage] <= result_pipe[stage-1];
      end
    end
  end

  // Lane controls drop off the pipe at the stage that uses them:
  // the conjugations in M1, the shifts in W1, the carry in W2.
  always_ff @(posedge clk) begin
    buf_read_word           <= issue_word;
    sel_a                   <= issue_sel_a;
    sel_b                   <= issue_sel_b;
    sel_e                   <= issue_sel_e;
    broadcast_select        <= issue_broadcast;
    broadcast_pair          <= issue_pair;
    lane_stage1             <= {issue_conj_e, issue_conj_a, issue_conj_b, issue_e_shift, issue_x_sel, issue_y_shift, issue_y_invert};
    rotate_stage1           <= {issue_negate, issue_y_right, issue_guard};
    exponent_column_pipe[1] <= issue_exponent_column;
    for (int stage = 2; stage <= 7; stage++) begin
      exponent_column_pipe[stage] <= exponent_column_pipe[stage-1];
    end
  end

  // From stage 2 on, the lane fields share the lanes' gated clock
  always_ff @(posedge lane_clk) begin
    lane_stage2     <= lane_stage1;
    lane_stage3     <= lane_stage2[12:0];
    lane_stage4     <= lane_stage3;
    lane_stage5     <= lane_stage4;
    carry_stage6    <= lane_stage5[0];
    rotate_stage[2] <= rotate_stage1;
    for (int stage = 3; stage <= 6; stage++) begin
      rotate_stage[stage] <= rotate_stage[stage-1];
    end
  end

  // Lane clock enable. The lanes are a pipeline without feedback, and a
  // lane register loaded at one edge depends only on the lane fields of
  // the issues two to eight cycles before it. Where all of those issues
  // left the fields at their idle values, every lane register already
  // holds the value that the idle fields give, so the lanes' clock may
  // stop. The stage 1 registers hold the issue of the cycle before; the
  // history holds whether the seven issues before that were busy. The
  // history is full in reset, so the lanes clock through reset and the
  // eight cycles after it.
  localparam logic [15:0] LANE_STAGE1_IDLE = {1'b0, 1'b0, 1'b0, 5'd15, X_ZERO, 5'd0, 1'b0};

  logic       stage1_busy;
  logic [6:0] lane_history;

  assign stage1_busy = sel_a != SRC_ZERO
                    || sel_b != SRC_ZERO
                    || sel_e != SRC_ZERO
                    || lane_stage1 != LANE_STAGE1_IDLE
                    || rotate_stage1 != 3'b000;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_history <= '1;
    end else begin
      lane_history <= {lane_history[5:0], stage1_busy};
    end
  end

  assign lane_enable = stage1_busy | (|lane_history);

  // The operand register loads in stage 1, so the buffer word and the
  // selects above are registered once and used directly.
  always_comb begin
    case (broadcast_select)
      BROADCAST_SCALAR: broadcast = scalar[broadcast_pair];
      BROADCAST_COS:    broadcast = {16'd0, broadcast_pair ? jac_cos1 : jac_cos0};
      BROADCAST_SIN:    broadcast = broadcast_pair ? {jac_sin_im1, jac_sin_re1} : {jac_sin_im0, jac_sin_re0};
      BROADCAST_SCALE:  broadcast = {17'd0, nrm_zero ? 15'd0 : nrm_scale};
      default:          broadcast = '0;
    endcase
  end

  assign m1_conj_e       = lane_stage2[15];
  assign m1_conj_a       = lane_stage2[14];
  assign m1_conj_b       = lane_stage2[13];
  assign w1_e_shift      = lane_stage5[12:8];
  assign w1_x_sel        = lane_stage5[7:6];
  assign w1_y_shift      = lane_stage5[5:1];
  assign w1_y_invert     = lane_stage5[0];
  assign w2_carry        = carry_stage6;
  assign m1_negate       = rotate_stage[2][2];
  assign w1_y_right      = rotate_stage[5][1];
  assign w2_guard        = rotate_stage[6][0];
  assign acc_enable      = acc_pipe[6][3] ? acc_pipe[6][2:1] : 2'b00;
  assign acc_clear_early = acc_pipe[5][0];
  assign result_valid    = result_pipe_valid[7];

  // ==========================================================================
  // Write stage: results of W3 go to the SRAM, buffers and norms
  // ==========================================================================

  result_tag_t result_tag;

  assign result_tag    = result_pipe[8];
  assign write_request = result_tag.mem_write;
  assign write_addr    = result_tag.mem_addr;
  assign norm_add      = result_tag.norm_add;
  assign norm_mask     = result_tag.norm_mask;
  assign norm_index    = result_tag.norm_index;
  assign norm_clear    = result_tag.norm_clear;
  assign norm_last     = result_tag.norm_last;

  // Buffer writes from read data, write-back and the v0 insert
  logic                 insert_v0;
  logic [LANES-1:0]     fetch_zero;
  logic [LANES-1:0]     fetch_pivot;
  logic [WORD_BITS-1:0] fetch_data;
  logic [WORD_BITS-1:0] result_data;

  always_comb begin
    fetch_zero  = '0;
    fetch_pivot = '0;
    if (fetched_kind[5] == FETCH_REFLECTOR) begin
      fetch_zero = rows_below(fetched_word[5], 5'(fetched_step[5]));
      for (int lane = 0; lane < LANES; lane++) begin
        fetch_pivot[lane] = ({fetched_word[5], 2'(lane)} == 5'(fetched_step[5]));
      end
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (fetch_pivot[lane]) begin
        fetch_data[32*lane +: 32] = v0[reflector(fetched_step[5])];
      end else if (fetch_zero[lane]) begin
        fetch_data[32*lane +: 32] = '0;
      end else begin
        fetch_data[32*lane +: 32] = read_word[32*lane +: 32];
      end
      result_data[32*lane +: 32] = result_tag.buf_zero[lane] ? 32'd0 : result_word[32*lane +: 32];
    end
  end

  always_comb begin
    for (int index = 0; index < BUFFERS; index++) begin
      logic from_fetch;
      logic from_result;
      logic from_insert;
      from_fetch              = fetched_valid[5] && (fetched_buffer[5] == 2'(index))
                                && (fetched_kind[5] == FETCH_COLUMN || fetched_kind[5] == FETCH_REFLECTOR);
      from_result             = result_tag.buf_write && (result_tag.buf_index == 2'(index));
      from_insert             = insert_v0 && ({1'b1, hh_step[0]} == 2'(index));
      buf_write_enable[index] = from_fetch | from_result | from_insert;
      if (from_fetch) begin
        buf_write_word[index]  = fetched_word[5];
        buf_write_lanes[index] = '1;
        buf_write_data[index]  = fetch_data;
      end else if (from_result) begin
        buf_write_word[index]  = result_tag.buf_word;
        buf_write_lanes[index] = '1;
        buf_write_data[index]  = result_data;
      end else begin
        buf_write_word[index]  = {1'b0, hh_step[3:2]};
        buf_write_lanes[index] = 4'b0001 << hh_step[1:0];
        buf_write_data[index]  = {LANES{v0[reflector(hh_step)]}};
      end
    end
  end

  // ==========================================================================
  // Sequencer state
  // ==========================================================================

  logic signed [ACC_BITS-1:0] pass_norm;
  logic signed [3:0]          pass_exponent;
  logic [2:0]                 sweeps_next;
  logic                       rotated_sweep_next;

  assign pass_norm          = exponent_column_pipe[7][0] ? acc_re[1] : acc_re[0];
  assign pass_exponent      = column_exponent(pass_norm);
  assign sweeps_next        = sweeps + 3'd1;
  assign rotated_sweep_next = rotated_sweep | rotate0_q | rotate1_q;
  assign insert_v0          = v0_have & capture_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase           <= PHASE_IDLE;
      finish          <= 1'b0;
      sweeps          <= '0;
      saturated       <= 1'b0;
      count           <= '0;
      slot            <= '0;
      item_read       <= '0;
      item_inner      <= '0;
      item_update     <= '0;
      parity_next     <= 1'b0;
      next_first      <= 1'b0;
      items_done      <= 1'b0;
      next_step       <= '0;
      next_column     <= '0;
      reflector_ready <= 1'b0;
      capture_done    <= 1'b0;
      v0_have         <= 1'b0;
      hh_pending      <= 1'b0;
      hh_start        <= 1'b0;
      upd_start       <= 1'b0;
      jac_start       <= 1'b0;
      nrm_start       <= 1'b0;
      jacobi_state    <= JACOBI_CROSS;
      scale_state     <= SCALE_START;
      round           <= '0;
      rotate_pair     <= 1'b0;
      rotated_sweep   <= 1'b0;
      rotate0_q       <= 1'b0;
      rotate1_q       <= 1'b0;
      layer           <= '0;
      scalar_item     <= '0;
    end else begin
      finish    <= 1'b0;
      hh_start  <= 1'b0;
      upd_start <= 1'b0;
      jac_start <= 1'b0;
      nrm_start <= 1'b0;

      if (phase != PHASE_IDLE) begin
        saturated <= saturated | acc_sat | result_sat;
      end

      // ----------------------------------------------------------------------
      // Events from the datapath
      // ----------------------------------------------------------------------

      // Reflector capture complete
      if (result_tag.capture_last) begin
        capture_done <= 1'b1;
      end

      // Pivot norm of the next reflector is ready
      if (norm_done && phase == PHASE_QR) begin
        hh_pending <= 1'b1;
      end
      if (hh_pending) begin
        hh_pending <= 1'b0;
        hh_start   <= 1'b1;
      end

      if (hh_done) begin
        v0_have <= 1'b1;
      end

      if (insert_v0) begin
        v0_have         <= 1'b0;
        capture_done    <= 1'b0;
        reflector_ready <= 1'b1;
      end

      // Norm pass results
      if (exponent_pipe[7] && exponent_column_pipe[7] == 4'd0) begin
        hh_start <= 1'b1;
      end

      // ----------------------------------------------------------------------
      // Phases
      // ----------------------------------------------------------------------

      case (phase)

        PHASE_IDLE: begin
          if (start) begin
            phase           <= PHASE_NORM;
            count           <= '0;
            saturated       <= 1'b0;
            sweeps          <= '0;
            capture_done    <= 1'b0;
            v0_have         <= 1'b0;
            reflector_ready <= 1'b0;
          end
        end

        PHASE_NORM: begin
          count <= count + 8'd1;
          if (count == 8'd127) begin
            phase       <= PHASE_QR;
            slot        <= '0;
            item_read   <= '0;
            item_inner  <= '0;
            item_update <= '0;
            parity_next <= 1'b0;
            next_first  <= 1'b1;
            items_done  <= 1'b0;
            next_step   <= 4'd0;
            next_column <= 4'd1;
          end
        end

        PHASE_QR,
        PHASE_BACK: begin
          slot <= slot + 4'd1;

          // Next item to read
          if (slot == 4'd7) begin
            item_read <= '0;
            if (phase == PHASE_QR) begin
              if (next_first) begin
                item_read   <= '{valid: 1'b1, kind: ITEM_CONV, step: 4'd0, column: 4'd0, parity: parity_next};
                parity_next <= ~parity_next;
                next_first  <= 1'b0;
              end else if (!items_done && (next_column != next_step + 4'd1 || reflector_ready)) begin
                item_read   <= '{valid: 1'b1, kind: ITEM_QR, step: next_step, column: next_column, parity: parity_next};
                parity_next <= ~parity_next;
                if (next_column == next_step + 4'd1) begin
                  reflector_ready <= insert_v0;
                end
                if (next_column == 4'd15) begin
                  if (next_step == 4'(FINAL_STEP)) begin
                    items_done <= 1'b1;
                  end else begin
                    next_step   <= next_step + 4'd1;
                    next_column <= next_step + 4'd2;
                  end
                end else begin
                  next_column <= next_column + 4'd1;
                end
              end
            end else if (!items_done) begin
              if (next_first) begin
                item_read  <= '{valid: 1'b1, kind: ITEM_REF, step: next_step, column: 4'd0, parity: 1'b0};
                next_first <= 1'b0;
              end else begin
                item_read   <= '{valid: 1'b1, kind: ITEM_BACK, step: next_step, column: next_column, parity: parity_next};
                parity_next <= ~parity_next;
                if (next_column == 4'd3) begin
                  next_column <= 4'd0;
                  next_first  <= 1'b1;
                  if (next_step == 4'd0) begin
                    items_done <= 1'b1;
                  end else begin
                    next_step <= next_step - 4'd1;
                  end
                end else begin
                  next_column <= next_column + 4'd1;
                end
              end
            end
          end

          // Update scalar of item_inner, started in cycle 14 when its inner
          // product is complete, so the scalar is back before cycle 8 of
          // the next slot
          if (slot == 4'd12) begin
            scalar_item <= item_inner;
          end
          if (slot == 4'd13 && item_inner.valid && (item_inner.kind == ITEM_QR || item_inner.kind == ITEM_BACK)) begin
            upd_start <= 1'b1;
          end

          // Slot end
          if (slot == 4'd15) begin
            item_update <= item_inner;
            item_inner  <= item_read;
            item_read   <= '0;
            if (items_done && !item_read.valid && !item_inner.valid) begin
              count <= '0;
              if (phase == PHASE_QR) begin
                phase <= PHASE_PROJECTION;
              end else begin
                phase <= PHASE_FINISH;
              end
            end
          end
        end

        PHASE_PROJECTION: begin
          count <= count + 8'd1;
          if (count == PROJECTION_WAIT + 8'd20 + 8'd18) begin
            phase         <= PHASE_JACOBI;
            jacobi_state  <= JACOBI_CROSS;
            count         <= '0;
            round         <= '0;
            rotated_sweep <= 1'b0;
          end
        end

        PHASE_JACOBI: begin
          count <= count + 8'd1;
          case (jacobi_state)
            JACOBI_CROSS: begin
              if (count == 8'd15) begin
                jac_start    <= 1'b1;
                jacobi_state <= JACOBI_WAIT;
              end
            end
            JACOBI_WAIT: begin
              if (jac_done) begin
                rotate0_q   <= jac_rotate0;
                rotate1_q   <= jac_rotate1;
                count       <= '0;
                rotate_pair <= ~jac_rotate0;
                if (jac_rotate0 || jac_rotate1) begin
                  jacobi_state <= JACOBI_PREPARE;
                end else begin
                  jacobi_state <= JACOBI_DRAIN;
                end
              end
            end
            JACOBI_PREPARE: begin
              if (count == 8'd1) begin
                count        <= '0;
                jacobi_state <= JACOBI_ROTATE;
              end
            end
            JACOBI_ROTATE: begin
              if (count == 8'd19) begin
                count <= '0;
                if (!rotate_pair && rotate1_q) begin
                  rotate_pair <= 1'b1;
                end else begin
                  jacobi_state <= JACOBI_DRAIN;
                end
              end
            end
            default: begin
              if (count == 8'd9) begin
                count        <= '0;
                jacobi_state <= JACOBI_CROSS;
                if (round == 2'd2) begin
                  round         <= '0;
                  rotated_sweep <= 1'b0;
                  sweeps        <= sweeps_next;
                  if (!rotated_sweep_next || sweeps_next >= limit_q) begin
                    phase       <= PHASE_SCALE;
                    scale_state <= SCALE_START;
                    layer       <= '0;
                  end
                end else begin
                  round         <= round + 2'd1;
                  rotated_sweep <= rotated_sweep_next;
                end
              end
            end
          endcase
        end

        PHASE_SCALE: begin
          case (scale_state)
            SCALE_START: begin
              nrm_start   <= 1'b1;
              scale_state <= SCALE_WAIT;
            end
            SCALE_WAIT: begin
              if (nrm_done) begin
                scale_state <= SCALE_ISSUE;
                count       <= '0;
              end
            end
            SCALE_ISSUE: begin
              count <= count + 8'd1;
              if (count == 8'd7) begin
                count       <= '0;
                layer       <= layer + 2'd1;
                scale_state <= (layer == 2'd3) ? SCALE_DRAIN : SCALE_START;
              end
            end
            default: begin
              count <= count + 8'd1;
              if (count == 8'd10) begin
                phase       <= PHASE_BACK;
                slot        <= '0;
                item_read   <= '0;
                item_inner  <= '0;
                item_update <= '0;
                parity_next <= 1'b0;
                next_first  <= 1'b1;
                items_done  <= 1'b0;
                next_step   <= 4'(FINAL_STEP);
                next_column <= 4'd0;
              end
            end
          endcase
        end

        PHASE_FINISH: begin
          count <= count + 8'd1;
          if (count == 8'd10) begin
            phase  <= PHASE_IDLE;
            finish <= 1'b1;
          end
        end

        default: begin
          phase <= PHASE_IDLE;
        end

      endcase
    end
  end

  // ==========================================================================
  // Job parameters, exponents, reflector parameters
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (phase == PHASE_IDLE && start) begin
      user_q <= user;
      eps_q  <= eps;
      case (max_sweeps)
        3'd0:    limit_q <= 3'd1;
        3'd7:    limit_q <= 3'd6;
        default: limit_q <= max_sweeps;
      endcase
    end

    if (exponent_pipe[7]) begin
      exponent[exponent_column_pipe[7]] <= pass_exponent;
    end

    if (hh_done) begin
      tau_mag[hh_step] <= hh_tau_mag;
      tau_exp[hh_step] <= hh_tau_exp;
      if (hh_conj) begin
        v0[hh_step] <= {-hh_v0_im, hh_v0_re};
      end else begin
        v0[hh_step] <= {hh_v0_im, hh_v0_re};
      end
    end

    if (upd_done && scalar_item.valid) begin
      scalar[scalar_item.parity]       <= {upd_scalar_im, upd_scalar_re};
      scalar_shift[scalar_item.parity] <= upd_shift;
    end
  end

  // Column exponents of B through Jacobi. The terms of the bound that do
  // not depend on sigma are ready long before the rotation parameters. The
  // partner of column c in round r is c xor (r + 1), and column 0 is in
  // pair 0. The rotated exponents are written once the last product of the
  // round has been issued.
  always_ff @(posedge clk) begin
    for (int column = 0; column < BUFFERS; column++) begin
      logic [1:0] partner;
      partner              = 2'(column) ^ (round + 2'd1);
      norm_bits[column]    <= bit_length(norm[column]);
      own_term[column]     <= 10'sd30 + 10'(norm_bits[column]) + 10'(layer_exp[column]) * 10'sd2;
      partner_term[column] <= 10'sd1 + 10'(norm_bits[partner]) + 10'(layer_exp[partner]) * 10'sd2;
      column_pair[column]  <= (column != 0) && (2'(column) != round + 2'd1);
      partner_of[column]   <= partner;
    end

    if (phase == PHASE_JACOBI && jacobi_state == JACOBI_WAIT && jac_done) begin
      sigma_term[0] <= 10'(bit_length(NORM_BITS'(larger_part(jac_sin_re0, jac_sin_im0)))) * 10'sd2
                       + 10'(jac_sin_exp0) * 10'sd2;
      sigma_term[1] <= 10'(bit_length(NORM_BITS'(larger_part(jac_sin_re1, jac_sin_im1)))) * 10'sd2
                       + 10'(jac_sin_exp1) * 10'sd2;
    end

    // Step 0: new exponents and term order, step 1: lane shifts
    if (phase == PHASE_JACOBI && jacobi_state == JACOBI_PREPARE && count == 8'd0) begin
      for (int column = 0; column < BUFFERS; column++) begin
        logic signed [7:0] own_exp;
        logic signed [7:0] sine_exp;
        own_exp  = 8'(layer_exp[column]);
        sine_exp = 8'(layer_exp[partner_of[column]]) + 8'(column_pair[column] ? jac_sin_exp1 : jac_sin_exp0);
        next_exp[column]    <= rotated_exponent(own_term[column],
                                                partner_term[column] + sigma_term[column_pair[column]]);
        sine_first[column]  <= sine_exp > own_exp;
        first_base[column]  <= 8'(ROTATE_GUARD) + ((sine_exp > own_exp) ? sine_exp : own_exp);
        second_base[column] <= 8'(ROTATE_GUARD) + ((sine_exp > own_exp) ? own_exp : sine_exp);
      end
    end
    if (phase == PHASE_JACOBI && jacobi_state == JACOBI_PREPARE && count == 8'd1) begin
      for (int column = 0; column < BUFFERS; column++) begin
        first_shift[column]  <= term_shift(first_base[column] - 8'(next_exp[column]));
        second_shift[column] <= term_shift(second_base[column] - 8'(next_exp[column]));
      end
    end

    if (phase == PHASE_PROJECTION) begin
      for (int column = 0; column < BUFFERS; column++) begin
        layer_exp[column] <= 5'(exponent[12 + column]);
      end
    end

    if (phase == PHASE_JACOBI && jacobi_state == JACOBI_ROTATE && count == 8'd19
        && (rotate_pair || !rotate1_q)) begin
      if (rotate0_q) begin
        layer_exp[pair_p[0]] <= next_exp[pair_p[0]];
        layer_exp[pair_q[0]] <= next_exp[pair_q[0]];
      end
      if (rotate1_q) begin
        layer_exp[pair_p[1]] <= next_exp[pair_p[1]];
        layer_exp[pair_q[1]] <= next_exp[pair_q[1]];
      end
    end
  end

  // The slot schedule relies on the update scalar arriving within 8 cycles
  logic scalar_wait;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scalar_wait <= 1'b0;
    end else if (upd_start) begin
      scalar_wait <= 1'b1;
    end else if (upd_done) begin
      scalar_wait <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && (phase == PHASE_QR || phase == PHASE_BACK) && slot == 4'd8) begin
      assert (!scalar_wait);
    end
  end

  // ==========================================================================
  // Norm and rotation unit inputs
  // ==========================================================================

  // Householder: column 0 from the norm pass, later columns from the
  // write-back norm of their update in the previous step
  logic [ACC_BITS-1:0] hh_norm_q;
  logic signed [15:0]  hh_pivot_re_q;
  logic signed [15:0]  hh_pivot_im_q;
  logic signed [3:0]   hh_exp_q;
  logic                hh_first;

  // The step 0 pivot is the conjugate of a raw element. Its imaginary part
  // cannot be negated in 16 bits when it is -1.0, so the raw element is
  // passed instead and v0 is conjugated on return. The reflector then has
  // |pivot| >= 1.0 and exponent >= 2, far from the clamp of v0, so both
  // ways give the same v0.
  always_ff @(posedge clk) begin
    if (fetched_valid[5] && fetched_kind[5] == FETCH_NORM && fetched_column[5] == 4'd0 && fetched_word[5] == 3'd0) begin
      hh_pivot_re_q <= read_word[15:0];
      if (read_word[31:16] == 16'h8000) begin
        hh_pivot_im_q <= read_word[31:16];
        hh_conj       <= 1'b1;
      end else begin
        hh_pivot_im_q <= -read_word[31:16];
        hh_conj       <= 1'b0;
      end
    end
    if (result_tag.pivot) begin
      hh_pivot_re_q <= result_word[32*result_tag.pivot_lane +: 16];
      hh_pivot_im_q <= result_word[32*result_tag.pivot_lane + 16 +: 16];
      hh_conj       <= 1'b0;
    end
    if (result_tag.capture_last && phase == PHASE_QR) begin
      capture_step <= hh_step + 4'd1;
    end
    if (exponent_pipe[7] && exponent_column_pipe[7] == 4'd0) begin
      hh_norm_q <= pass_norm;
      hh_exp_q  <= pass_exponent;
      hh_first  <= 1'b1;
      hh_step   <= 4'd0;
    end
    if (norm_done && phase == PHASE_QR) begin
      hh_norm_q <= ACC_BITS'(norm[0]);
      hh_exp_q  <= exponent[capture_step];
      hh_first  <= 1'b0;
      hh_step   <= capture_step;
    end
  end

  assign hh_norm     = hh_norm_q;
  assign hh_pivot_re = hh_pivot_re_q;
  assign hh_pivot_im = hh_pivot_im_q;
  assign hh_exp_x    = hh_first ? 6'sd0 : 6'(hh_exp_q);
  assign hh_exp_col  = 6'(hh_exp_q);

  // Update scalar of the item whose inner product just finished
  logic signed [3:0] scalar_exp_v;
  logic signed [3:0] scalar_exp_out;
  logic              scalar_raw;

  assign scalar_exp_v   = exponent[scalar_item.step];
  assign scalar_exp_out = (scalar_item.kind == ITEM_QR) ? exponent[scalar_item.column] : 4'sd0;
  assign scalar_raw     = (scalar_item.kind == ITEM_QR) && (scalar_item.step == 4'd0);
  assign upd_inner_re   = acc_re[scalar_item.parity];
  assign upd_inner_im   = acc_im[scalar_item.parity];
  assign upd_tau_mag    = tau_mag[reflector(scalar_item.step)];
  assign upd_tau_exp    = tau_exp[reflector(scalar_item.step)];
  assign upd_exp_inner  = 8'(scalar_exp_v) + (scalar_raw ? 8'sd0 : 8'(scalar_exp_out)) - 8'sd30;
  assign upd_exp_base   = 8'(scalar_exp_out) - 8'(scalar_exp_v) + 8'sd3;

  // Jacobi: norms of the write-back, cross products from the accumulators
  assign jac_norm_p0   = 48'(norm[pair_p[0]]);
  assign jac_norm_q0   = 48'(norm[pair_q[0]]);
  assign jac_norm_p1   = 48'(norm[pair_p[1]]);
  assign jac_norm_q1   = 48'(norm[pair_q[1]]);
  assign jac_cross_re0 = acc_re[0];
  assign jac_cross_im0 = acc_im[0];
  assign jac_cross_re1 = acc_re[1];
  assign jac_cross_im1 = acc_im[1];

  // Norm difference of each pair at the larger exponent, the other norm
  // shifted right with truncation. The norms stand still through the cross
  // products, so the difference is formed over three cycles.
  logic [NORM_BITS-1:0] pick_norm_p [2];
  logic [NORM_BITS-1:0] pick_norm_q [2];
  logic signed [4:0]    pick_exp_p [2];
  logic signed [4:0]    pick_exp_q [2];
  logic [NORM_BITS-1:0] aligned_p [2];
  logic [NORM_BITS-1:0] aligned_q [2];
  logic signed [47:0]   diff_q [2];
  logic signed [5:0]    diff_exp_q [2];

  always_ff @(posedge clk) begin
    for (int pair = 0; pair < 2; pair++) begin
      logic [5:0] apart;
      pick_norm_p[pair] <= norm[pair_p[pair]];
      pick_norm_q[pair] <= norm[pair_q[pair]];
      pick_exp_p[pair]  <= layer_exp[pair_p[pair]];
      pick_exp_q[pair]  <= layer_exp[pair_q[pair]];

      if (pick_exp_p[pair] > pick_exp_q[pair]) begin
        apart           = 6'(pick_exp_p[pair]) - 6'(pick_exp_q[pair]);
        aligned_p[pair] <= pick_norm_p[pair];
        aligned_q[pair] <= pick_norm_q[pair] >> (7'(apart) * 7'd2);
      end else begin
        apart           = 6'(pick_exp_q[pair]) - 6'(pick_exp_p[pair]);
        aligned_p[pair] <= pick_norm_p[pair] >> (7'(apart) * 7'd2);
        aligned_q[pair] <= pick_norm_q[pair];
      end
      diff_exp_q[pair] <= 6'(apart) - 6'sd1;

      diff_q[pair] <= 48'(aligned_q[pair]) - 48'(aligned_p[pair]);
    end
  end

  assign jac_diff0     = diff_q[0];
  assign jac_diff1     = diff_q[1];
  assign jac_diff_exp0 = diff_exp_q[0];
  assign jac_diff_exp1 = diff_exp_q[1];

  // Normalization
  assign nrm_norm = 48'(norm[layer]);
  assign nrm_exp  = 6'(layer_exp[layer]);

endmodule
