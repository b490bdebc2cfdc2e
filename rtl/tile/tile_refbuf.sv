// ============================================================================
// tile_refbuf.sv : reflector buffer, one bank per lane
// ============================================================================

module tile_refbuf
  import bdp_pkg::*;
(
  input  logic                 clk,
  input  logic                 scan_en,
  input  logic                 write_enable,
  input  logic [2:0]           write_word,
  input  logic [LANES-1:0]     write_lanes,
  input  logic [WORD_BITS-1:0] write_data,
  input  logic [2:0]           read_word,
  output logic [WORD_BITS-1:0] read_data
);

  localparam int DEPTH = 8;

  logic [2*ELEM_BITS-1:0] bank [LANES][DEPTH];

  // Lanes are written alone when the pivot element v0 is put in place
  for (genvar lane = 0; lane < LANES; lane++) begin : g_bank
    for (genvar index = 0; index < DEPTH; index++) begin : g_entry

      logic entry_clk;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (write_enable & write_lanes[lane] & (write_word == 3'(index))),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      logic [2*ELEM_BITS-1:0] entry;

      always_ff @(posedge entry_clk) begin
        entry <= write_data[32*lane +: 32];
      end

      assign bank[lane][index] = entry;

    end

    assign read_data[32*lane +: 32] = bank[lane][read_word];
  end

endmodule
