// ============================================================================
// wgt_gather.sv : unload finished banks to the weight stream
// ============================================================================

module wgt_gather
  import bdp_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,

  // Dispatcher
  input  logic [TILES-1:0][1:0]             bank_done,
  input  logic [1:0][1:0][9:0]              bank_subband,
  output logic                              unload_start,
  output logic [2:0]                        unload_start_tile,
  output logic                              unload_start_bank,
  output logic                              unload_end,
  output logic [2:0]                        unload_end_tile,
  output logic                              unload_end_bank,

  // Read bus, one stage a column
  output logic [COLUMNS-1:0]                read_valid,
  output logic [COLUMNS-1:0][2:0]           read_tile,
  output logic [COLUMNS-1:0]                read_bank,
  output logic [COLUMNS-1:0][ADDR_BITS-1:0] read_addr,
  input  logic [TILES-1:0]                  gather_valid,
  input  logic [TILES-1:0][WORD_BITS-1:0]   gather_data,

  // Weight stream
  output logic                              m_axis_wgt_tvalid,
  input  logic                              m_axis_wgt_tready,
  output logic [WORD_BITS-1:0]              m_axis_wgt_tdata,
  output logic [13:0]                       m_axis_wgt_tuser,
  output logic                              m_axis_wgt_tlast,

  // Status
  output logic                              job_sent,
  output logic                              output_inside
);

  localparam int SLOT_BITS = WGT_SLOT_BITS;

  // --------------------------------------------------------------------------
  // Job order
  // --------------------------------------------------------------------------

  logic                 unload_group;
  logic [1:0]           unload_user;
  logic [1:0]           next_bank;
  logic                 unloading;
  logic                 rest;
  logic [4:0]           read_beat;
  logic                 job_bank;
  logic [9:0]           job_subband;
  logic [2:0]           job_tile;
  logic                 can_start;
  logic                 issue;
  logic [SLOT_BITS:0]   issue_ptr;
  logic [SLOT_BITS:0]   data_ptr;
  logic [SLOT_BITS:0]   pop_ptr;
  logic [SLOT_BITS:0]   slots_used;

  assign job_tile = {unload_group, unload_user};

  // Each job is read from a column two cycles nearer the gather than the
  // one before it. One rest cycle after a job keeps the returning words in
  // order on the shared return bus.
  assign can_start = !unloading && !rest && bank_done[job_tile][next_bank[unload_group]];

  // A slot is taken at issue, so no read is made without room for its word
  assign slots_used = issue_ptr - pop_ptr;
  assign issue = unloading && (slots_used < (SLOT_BITS + 1)'(WGT_FIFO_DEPTH));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      unload_group <= 1'b0;
      unload_user <= 2'd0;
      next_bank <= 2'b00;
      unloading <= 1'b0;
      rest <= 1'b0;
      read_beat <= 5'd0;
      job_bank <= 1'b0;
      job_subband <= 10'd0;
      issue_ptr <= '0;
      unload_start <= 1'b0;
      unload_start_tile <= 3'd0;
      unload_start_bank <= 1'b0;
    end else begin
      rest <= 1'b0;
      unload_start <= can_start;
      if (can_start) begin
        unloading <= 1'b1;
        read_beat <= 5'd0;
        job_bank <= next_bank[unload_group];
        job_subband <= bank_subband[unload_group][next_bank[unload_group]];
        unload_start_tile <= job_tile;
        unload_start_bank <= next_bank[unload_group];
      end
      if (issue) begin
        read_beat <= read_beat + 5'd1;
        issue_ptr <= issue_ptr + 1'b1;
        if (read_beat == 5'(JOB_BEATS - 1)) begin
          unloading <= 1'b0;
          rest <= 1'b1;
          unload_user <= unload_user + 2'd1;
          if (unload_user == 2'd3) begin
            unload_group <= !unload_group;
            next_bank[unload_group] <= !next_bank[unload_group];
          end
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Slot tags
  // --------------------------------------------------------------------------

  logic [13:0] tag_user  [WGT_FIFO_DEPTH];
  logic        tag_last  [WGT_FIFO_DEPTH];
  logic        tag_group [WGT_FIFO_DEPTH];
  logic        tag_bank  [WGT_FIFO_DEPTH];

  always_ff @(posedge clk) begin
    if (issue) begin
      tag_user[issue_ptr[SLOT_BITS-1:0]] <= {job_subband, unload_user, read_beat[4:3]};
      tag_last[issue_ptr[SLOT_BITS-1:0]] <= read_beat == 5'(JOB_BEATS - 1);
      tag_group[issue_ptr[SLOT_BITS-1:0]] <= unload_group;
      tag_bank[issue_ptr[SLOT_BITS-1:0]] <= job_bank;
    end
  end

  // --------------------------------------------------------------------------
  // Read request pipeline
  // --------------------------------------------------------------------------

  // Stage 0 is the gather's own register at the east end, stage 1 sits at
  // the last column and stage COLUMNS at the first.
  logic                 request_valid [COLUMNS+1];
  logic [2:0]           request_tile  [COLUMNS+1];
  logic                 request_bank  [COLUMNS+1];
  logic [ADDR_BITS-1:0] request_addr  [COLUMNS+1];

  logic                 head_clk;
  logic                 head_valid;
  logic [2:0]           head_tile;
  logic                 head_bank;
  logic [ADDR_BITS-1:0] head_addr;

  clock_gate u_head_gate (
    .clk         (clk),
    .enable      (issue),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else begin
      head_valid <= issue;
    end
  end

  always_ff @(posedge head_clk) begin
    head_tile <= job_tile;
    head_bank <= job_bank;
    head_addr <= {1'b0, unload_user, read_beat};
  end

  assign request_valid[0] = head_valid;
  assign request_tile[0] = head_tile;
  assign request_bank[0] = head_bank;
  assign request_addr[0] = head_addr;

  for (genvar s = 0; s < COLUMNS; s++) begin : g_request
    logic                 stage_clk;
    logic                 valid_q;
    logic [2:0]           tile_q;
    logic                 bank_q;
    logic [ADDR_BITS-1:0] addr_q;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (request_valid[s]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk)
    );

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid_q <= 1'b0;
      end else begin
        valid_q <= request_valid[s];
      end
    end

    always_ff @(posedge stage_clk) begin
      tile_q <= request_tile[s];
      bank_q <= request_bank[s];
      addr_q <= request_addr[s];
    end

    assign request_valid[s+1] = valid_q;
    assign request_tile[s+1] = tile_q;
    assign request_bank[s+1] = bank_q;
    assign request_addr[s+1] = addr_q;

    assign read_valid[COLUMNS-1-s] = valid_q;
    assign read_tile[COLUMNS-1-s] = tile_q;
    assign read_bank[COLUMNS-1-s] = bank_q;
    assign read_addr[COLUMNS-1-s] = addr_q;
  end

  // --------------------------------------------------------------------------
  // Return pipeline
  // --------------------------------------------------------------------------

  // Stage c+1 sits at column c and merges the two tiles of that column into
  // the words coming from the west.
  logic                 return_valid [COLUMNS+1];
  logic [WORD_BITS-1:0] return_data  [COLUMNS+1];

  assign return_valid[0] = 1'b0;
  assign return_data[0] = '0;

  for (genvar c = 0; c < COLUMNS; c++) begin : g_return
    logic                 stage_clk;
    logic                 stage_load;
    logic                 valid_q;
    logic [WORD_BITS-1:0] data_q;

    assign stage_load = gather_valid[c] || gather_valid[c+COLUMNS] || return_valid[c];

    clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_load),
      .test_enable (scan_en),
      .gated_clk   (stage_clk)
    );

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid_q <= 1'b0;
      end else begin
        valid_q <= stage_load;
      end
    end

    always_ff @(posedge stage_clk) begin
      if (gather_valid[c]) begin
        data_q <= gather_data[c];
      end else if (gather_valid[c+COLUMNS]) begin
        data_q <= gather_data[c+COLUMNS];
      end else begin
        data_q <= return_data[c];
      end
    end

    assign return_valid[c+1] = valid_q;
    assign return_data[c+1] = data_q;
  end

  // --------------------------------------------------------------------------
  // Weight buffer
  // --------------------------------------------------------------------------

  logic                 data_write;
  logic [WORD_BITS-1:0] slot_data [WGT_FIFO_DEPTH];

  assign data_write = return_valid[COLUMNS];

  for (genvar i = 0; i < WGT_FIFO_DEPTH; i++) begin : g_slot
    logic                 slot_clk;
    logic [WORD_BITS-1:0] data_q;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (data_write && (data_ptr[SLOT_BITS-1:0] == SLOT_BITS'(i))),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      data_q <= return_data[COLUMNS];
    end

    assign slot_data[i] = data_q;
  end

  // A bank is freed once its last word is back in the buffer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_ptr <= '0;
      unload_end <= 1'b0;
      unload_end_tile <= 3'd0;
      unload_end_bank <= 1'b0;
    end else begin
      unload_end <= data_write && tag_last[data_ptr[SLOT_BITS-1:0]];
      if (data_write) begin
        data_ptr <= data_ptr + 1'b1;
        unload_end_tile <= {tag_group[data_ptr[SLOT_BITS-1:0]], tag_user[data_ptr[SLOT_BITS-1:0]][3:2]};
        unload_end_bank <= tag_bank[data_ptr[SLOT_BITS-1:0]];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Output register
  // --------------------------------------------------------------------------

  logic                      pop_valid;
  logic                      pop_ready;
  logic [WGT_FIFO_DEPTH-1:0] pop_slot;
  logic [WORD_BITS+14:0]     pop_data;
  logic [WORD_BITS+14:0]     out_data;

  assign pop_valid = pop_ptr != data_ptr;

  // The read slot is kept one-hot beside the binary pointer. The widest mux
  // of the top then needs no decode.
  always_comb begin
    pop_data = '0;
    for (int i = 0; i < WGT_FIFO_DEPTH; i++) begin
      pop_data = pop_data | ({(WORD_BITS + 15){pop_slot[i]}} & {slot_data[i], tag_user[i], tag_last[i]});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pop_ptr <= '0;
      pop_slot <= WGT_FIFO_DEPTH'(1);
    end else if (pop_valid && pop_ready) begin
      pop_ptr <= pop_ptr + 1'b1;
      pop_slot <= {pop_slot[WGT_FIFO_DEPTH-2:0], pop_slot[WGT_FIFO_DEPTH-1]};
    end
  end

  skid_buffer #(
    .WIDTH (WORD_BITS + 15)
  ) u_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (pop_valid),
    .in_ready  (pop_ready),
    .in_data   (pop_data),
    .out_valid (m_axis_wgt_tvalid),
    .out_ready (m_axis_wgt_tready),
    .out_data  (out_data)
  );

  assign m_axis_wgt_tdata = out_data[WORD_BITS+14:15];
  assign m_axis_wgt_tuser = out_data[14:1];
  assign m_axis_wgt_tlast = out_data[0];

  // --------------------------------------------------------------------------
  // Status
  // --------------------------------------------------------------------------

  logic [4:0] pop_beat;
  logic [1:0] held_beats;
  logic       inside_job;

  // Both flags come from registered state, because the input budget of
  // m_axis_wgt_tready leaves no time to reach the register file. A job's
  // beats that were popped and have left the skid buffer are the ones sent,
  // and pop_beat wraps with the 32 beats of a job. Both flags change two
  // cycles after a transfer.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pop_beat <= 5'd0;
    end else if (pop_valid && pop_ready) begin
      pop_beat <= pop_beat + 5'd1;
    end
  end

  assign held_beats = {1'b0, m_axis_wgt_tvalid} + {1'b0, !pop_ready};
  assign inside_job = pop_beat != {3'd0, held_beats};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_sent <= 1'b0;
      output_inside <= 1'b0;
    end else begin
      job_sent <= output_inside && !inside_job;
      output_inside <= inside_job;
    end
  end

endmodule
