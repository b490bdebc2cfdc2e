// ============================================================================
// tile_memif.sv : SRAM port registers at the tile edge
// ============================================================================

module tile_memif
  import bdp_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 read_request,
  input  logic [ADDR_BITS-1:0] read_addr,
  input  logic                 write_request,
  input  logic [ADDR_BITS-1:0] write_addr,
  input  logic [WORD_BITS-1:0] write_data,
  output logic [WORD_BITS-1:0] read_data,

  output logic                 mem_ce,
  output logic                 mem_we,
  output logic [ADDR_BITS-1:0] mem_addr,
  output logic [WORD_BITS-1:0] mem_wdata,
  input  logic [WORD_BITS-1:0] mem_rdata
);

  // Requests
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mem_ce <= 1'b0;
      mem_we <= 1'b0;
    end else begin
      mem_ce <= read_request | write_request;
      mem_we <= write_request;
    end
  end

  always_ff @(posedge clk) begin
    mem_addr  <= write_request ? write_addr : read_addr;
    mem_wdata <= write_data;
  end

  // Read data
  always_ff @(posedge clk) begin
    read_data <= mem_rdata;
  end

  // The sequencer places reads and writes in separate cycles
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(read_request && write_request));
    end
  end

endmodule
