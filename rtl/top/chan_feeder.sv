// ============================================================================
// chan_feeder.sv : channel input, tag check and bank broadcast
// ============================================================================

module chan_feeder
  import bdp_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              tile_reset_n,
  input  logic                              scan_en,

  // Channel stream
  input  logic                              s_axis_chan_tvalid,
  output logic                              s_axis_chan_tready,
  input  logic [WORD_BITS-1:0]              s_axis_chan_tdata,
  input  logic [13:0]                       s_axis_chan_tuser,
  input  logic                              s_axis_chan_tlast,

  // Control and bank availability
  input  logic                              enable,
  input  logic [1:0]                        fill_ready,
  input  logic [1:0]                        fill_bank,

  // Subband events
  output logic                              load_open,
  output logic                              load_drop,
  output logic                              load_good,
  output logic                              load_group,
  output logic                              load_bank,
  output logic [9:0]                        load_subband,
  output logic [1:0]                        drop_count,
  output logic [9:0]                        drop_subband,
  output logic                              subband_open,

  // Broadcast bus, one stage a column
  output logic [COLUMNS-1:0]                feed_valid,
  output logic [COLUMNS-1:0]                feed_group,
  output logic [COLUMNS-1:0]                feed_bank,
  output logic [COLUMNS-1:0]                feed_last,
  output logic [COLUMNS-1:0][6:0]           feed_addr,
  output logic [COLUMNS-1:0][WORD_BITS-1:0] feed_data
);

  // --------------------------------------------------------------------------
  // Input register
  // --------------------------------------------------------------------------

  logic                 chan_ready;
  logic                 chan_ready_next;
  logic                 take;
  logic                 in_clk;
  logic                 in_valid;
  logic [WORD_BITS-1:0] in_data;
  logic [13:0]          in_user;
  logic                 in_last;

  assign s_axis_chan_tready = chan_ready;
  assign take = s_axis_chan_tvalid && chan_ready;

  // The input register is written in every ready cycle, so it holds a
  // beat only while in_valid is set. s_axis_chan_tvalid reaches no gate enable: a gate
  // is clocked ahead of the registers that set the port budget, and its
  // enable missed that budget by 6.9 ps behind the port's buffer.
  clock_gate u_in_gate (
    .clk         (clk),
    .enable      (chan_ready),
    .test_enable (scan_en),
    .gated_clk   (in_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chan_ready <= 1'b0;
      in_valid <= 1'b0;
    end else begin
      chan_ready <= chan_ready_next;
      in_valid <= take;
    end
  end

  always_ff @(posedge in_clk) begin
    in_data <= s_axis_chan_tdata;
    in_user <= s_axis_chan_tuser;
    in_last <= s_axis_chan_tlast;
  end

  // --------------------------------------------------------------------------
  // Tag check
  // --------------------------------------------------------------------------

  logic [3:0] in_row;
  logic [9:0] in_subband;
  logic [6:0] beat_count;
  logic [9:0] open_subband;
  logic [3:0] last_row;
  logic       bad;
  logic       target_group;
  logic       open_bank;
  logic       in_same;
  logic       restart;
  logic       opens;
  logic [6:0] beat_index;
  logic       last_beat;
  logic       tag_ok;
  logic       ends;
  logic       now_bad;
  logic [9:0] current_subband;
  logic       current_bank;
  logic       drop_old;
  logic       drop_new;
  logic       good;

  assign in_row = in_user[3:0];
  assign in_subband = in_user[13:4];

  // New subband
  assign restart = (in_row == 4'd0) && ((last_row != 4'd0) || !in_same);
  assign opens = !subband_open || restart;
  assign beat_index = opens ? 7'd0 : beat_count;
  assign last_beat = !opens && (beat_count == 7'd127);

  // Expected tag
  assign tag_ok = (in_row == beat_index[6:3])
               && (opens || in_same)
               && (in_last == last_beat);
  assign ends = in_last || last_beat;
  assign now_bad = (bad && !opens) || !tag_ok;

  // A restart inside a subband keeps the banks of the one it ends, because
  // a dropped subband does not count in the group alternation.
  assign current_subband = opens ? in_subband : open_subband;
  assign current_bank = subband_open ? open_bank : fill_bank[target_group];

  // Subband outcome
  assign drop_old = in_valid && subband_open && restart;
  assign drop_new = in_valid && ends && now_bad;
  assign good = in_valid && ends && !now_bad;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      subband_open <= 1'b0;
      beat_count <= 7'd0;
      open_subband <= 10'd0;
      last_row <= 4'd0;
      bad <= 1'b0;
      target_group <= 1'b0;
      open_bank <= 1'b0;
    end else if (in_valid) begin
      subband_open <= !ends;
      beat_count <= ends ? 7'd0 : beat_index + 7'd1;
      open_subband <= current_subband;
      last_row <= in_row;
      bad <= now_bad;
      open_bank <= current_bank;
      target_group <= target_group ^ good;
    end
  end

  // The subband of the beat at the port is compared one cycle early, with
  // that of the last accepted beat, to keep the 10-bit compare out of the
  // ready decision. The last beat has either opened or continued the open
  // subband, or it has failed the tag check, and then the compare can't
  // change the outcome. The input register holds whatever the port carried
  // in an idle cycle, so the last beat's subband is kept apart.
  logic [9:0] beat_subband;
  logic [9:0] held_subband;

  assign beat_subband = in_valid ? in_subband : held_subband;

  always_ff @(posedge in_clk) begin
    in_same <= s_axis_chan_tuser[13:4] == beat_subband;
  end

  // --------------------------------------------------------------------------
  // Subband events
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_open <= 1'b0;
      load_drop <= 1'b0;
      load_good <= 1'b0;
      load_group <= 1'b0;
      load_bank <= 1'b0;
      load_subband <= 10'd0;
      drop_count <= 2'd0;
      drop_subband <= 10'd0;
    end else begin
      load_open <= in_valid && !subband_open && !ends;
      load_drop <= drop_new && subband_open;
      load_good <= good;
      load_group <= target_group;
      load_bank <= current_bank;
      load_subband <= current_subband;
      drop_count <= {1'b0, drop_old} + {1'b0, drop_new};
      drop_subband <= drop_new ? current_subband : open_subband;
    end
  end

  // --------------------------------------------------------------------------
  // Port ready
  // --------------------------------------------------------------------------

  // The ready is registered, so it closes after any beat that may end a
  // subband. The next first beat is then taken only once the events of the
  // last one have reached the bank states, which keeps fill_ready exact.
  logic might_end;
  logic settled;

  assign might_end = s_axis_chan_tlast
                  || (in_valid ? (!opens && (beat_count == 7'd126)) : (beat_count == 7'd127));
  assign settled = !(load_open || load_drop || load_good);

  always_comb begin
    if (!tile_reset_n) begin
      chan_ready_next = 1'b0;
    end else if (take) begin
      chan_ready_next = !might_end;
    end else if (in_valid) begin
      chan_ready_next = !ends;
    end else if (subband_open) begin
      chan_ready_next = 1'b1;
    end else begin
      chan_ready_next = enable && settled && fill_ready[target_group];
    end
  end

  // --------------------------------------------------------------------------
  // Broadcast pipeline
  // --------------------------------------------------------------------------

  logic                 stage_valid [COLUMNS+1];
  logic                 stage_group [COLUMNS+1];
  logic                 stage_bank  [COLUMNS+1];
  logic                 stage_last  [COLUMNS+1];
  logic [6:0]           stage_addr  [COLUMNS+1];
  logic [WORD_BITS-1:0] stage_data  [COLUMNS+1];

  // Head register
  logic                 head_clk;
  logic                 head_valid;
  logic                 head_group;
  logic                 head_bank;
  logic                 head_last;
  logic [6:0]           head_addr;
  logic [WORD_BITS-1:0] head_data;

  clock_gate u_head_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else begin
      head_valid <= in_valid;
    end
  end

  always_ff @(posedge head_clk) begin
    head_group <= target_group;
    head_bank <= current_bank;
    head_last <= good;
    head_addr <= beat_index;
    head_data <= in_data;
    held_subband <= in_subband;
  end

  assign stage_valid[0] = head_valid;
  assign stage_group[0] = head_group;
  assign stage_bank[0] = head_bank;
  assign stage_last[0] = head_last;
  assign stage_addr[0] = head_addr;
  assign stage_data[0] = head_data;

  // Column stages
  for (genvar c = 0; c < COLUMNS; c++) begin : g_column
    logic                 column_clk;
    logic                 valid_q;
    logic                 group_q;
    logic                 bank_q;
    logic                 last_q;
    logic [6:0]           addr_q;
    logic [WORD_BITS-1:0] data_q;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_valid[c]),
      .test_enable (scan_en),
      .gated_clk   (column_clk)
    );

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid_q <= 1'b0;
      end else begin
        valid_q <= stage_valid[c];
      end
    end

    always_ff @(posedge column_clk) begin
      group_q <= stage_group[c];
      bank_q <= stage_bank[c];
      last_q <= stage_last[c];
      addr_q <= stage_addr[c];
      data_q <= stage_data[c];
    end

    assign stage_valid[c+1] = valid_q;
    assign stage_group[c+1] = group_q;
    assign stage_bank[c+1] = bank_q;
    assign stage_last[c+1] = last_q;
    assign stage_addr[c+1] = addr_q;
    assign stage_data[c+1] = data_q;

    assign feed_valid[c] = valid_q;
    assign feed_group[c] = group_q;
    assign feed_bank[c] = bank_q;
    assign feed_last[c] = last_q;
    assign feed_addr[c] = addr_q;
    assign feed_data[c] = data_q;
  end

endmodule
