// ============================================================================
// tile_colbuf.sv : streamed column buffer of 32 complex values
// ============================================================================

module tile_colbuf
  import bdp_pkg::*;
(
  input  logic                 clk,
  input  logic                 scan_en,
  input  logic                 write_enable,
  input  logic [2:0]           write_word,
  input  logic [WORD_BITS-1:0] write_data,
  input  logic [2:0]           read_word,
  output logic [WORD_BITS-1:0] read_data
);

  localparam int WORDS = 8;

  logic [WORD_BITS-1:0] words [WORDS];

  // One clock gate a word, so the storage has no hold multiplexers
  for (genvar index = 0; index < WORDS; index++) begin : g_word

    logic word_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (write_enable & (write_word == 3'(index))),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    logic [WORD_BITS-1:0] entry;

    always_ff @(posedge word_clk) begin
      entry <= write_data;
    end

    assign words[index] = entry;

  end

  assign read_data = words[read_word];

endmodule
