// ============================================================================
// bank_port.sv : owner muxes and registers for one tile's banks
// ============================================================================

module bank_port
  import bdp_pkg::*;
#(
  parameter int TILE = 0
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // Tile memory port
  input  logic                 mem_ce,
  input  logic                 mem_we,
  input  logic [ADDR_BITS-1:0] mem_addr,
  input  logic [WORD_BITS-1:0] mem_wdata,
  output logic [WORD_BITS-1:0] mem_rdata,

  // Owner of each bank
  input  logic [1:0][1:0]      bank_owner,

  // Feeder broadcast
  input  logic                 feed_valid,
  input  logic                 feed_group,
  input  logic                 feed_bank,
  input  logic [6:0]           feed_addr,
  input  logic [WORD_BITS-1:0] feed_data,

  // Gather read
  input  logic                 read_valid,
  input  logic [2:0]           read_tile,
  input  logic                 read_bank,
  input  logic [ADDR_BITS-1:0] read_addr,
  output logic                 gather_valid,
  output logic [WORD_BITS-1:0] gather_data
);

  localparam logic [2:0] TILE_ID = 3'(TILE);
  localparam logic       GROUP   = TILE_ID[2];

  // --------------------------------------------------------------------------
  // Owner mux
  // --------------------------------------------------------------------------

  logic [1:0] by_feeder;
  logic [1:0] by_tile;
  logic [1:0] by_gather;
  logic [1:0] feed_hit;
  logic [1:0] tile_hit;
  logic [1:0] read_hit;
  logic [1:0] request;

  // One-hot owner flags select the wide muxes directly
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      by_feeder <= 2'b00;
      by_tile <= 2'b00;
      by_gather <= 2'b00;
    end else begin
      for (int b = 0; b < 2; b++) begin
        by_feeder[b] <= bank_owner[b] == OWNER_FEEDER;
        by_tile[b] <= bank_owner[b] == OWNER_TILE;
        by_gather[b] <= bank_owner[b] == OWNER_GATHER;
      end
    end
  end

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      feed_hit[b] = feed_valid && (feed_group == GROUP) && (feed_bank == 1'(b)) && by_feeder[b];
      tile_hit[b] = mem_ce && by_tile[b];
      read_hit[b] = read_valid && (read_tile == TILE_ID) && (read_bank == 1'(b)) && by_gather[b];
      request[b] = feed_hit[b] || tile_hit[b] || read_hit[b];
    end
  end

  // --------------------------------------------------------------------------
  // Bank input registers and SRAMs
  // --------------------------------------------------------------------------

  logic [1:0]           bank_ce;
  logic [1:0]           bank_we;
  logic [1:0]           bank_for_tile;
  logic [1:0]           tile_read;
  logic [1:0]           gather_read;
  logic [WORD_BITS-1:0] bank_rdata [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_ce <= 2'b00;
      tile_read <= 2'b00;
      gather_read <= 2'b00;
    end else begin
      bank_ce <= request;
      tile_read <= bank_ce & ~bank_we & bank_for_tile;
      gather_read <= bank_ce & ~bank_we & ~bank_for_tile;
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic                 input_clk;
    logic                 we_q;
    logic                 for_tile_q;
    logic [ADDR_BITS-1:0] addr_q;
    logic [WORD_BITS-1:0] wdata_q;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (request[b]),
      .test_enable (scan_en),
      .gated_clk   (input_clk)
    );

    always_ff @(posedge input_clk) begin
      we_q <= feed_hit[b] || (tile_hit[b] && mem_we);
      for_tile_q <= by_tile[b];
      if (by_feeder[b]) begin
        addr_q <= {1'b0, feed_addr};
      end else if (by_tile[b]) begin
        addr_q <= mem_addr;
      end else begin
        addr_q <= read_addr;
      end
      wdata_q <= by_feeder[b] ? feed_data : mem_wdata;
    end

    assign bank_we[b] = we_q;
    assign bank_for_tile[b] = for_tile_q;

    sram_256x128 u_sram (
      .clk   (clk),
      .ce    (bank_ce[b]),
      .we    (we_q),
      .addr  (addr_q),
      .wdata (wdata_q),
      .rdata (bank_rdata[b])
    );
  end

  // --------------------------------------------------------------------------
  // Read registers
  // --------------------------------------------------------------------------

  // SRAM read data is taken only in the cycle after a read, because the
  // macro output is undefined otherwise.
  logic tile_clk;
  logic gather_clk;

  clock_gate u_tile_gate (
    .clk         (clk),
    .enable      (|tile_read),
    .test_enable (scan_en),
    .gated_clk   (tile_clk)
  );

  always_ff @(posedge tile_clk) begin
    mem_rdata <= tile_read[0] ? bank_rdata[0] : bank_rdata[1];
  end

  clock_gate u_gather_gate (
    .clk         (clk),
    .enable      (|gather_read),
    .test_enable (scan_en),
    .gated_clk   (gather_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gather_valid <= 1'b0;
    end else begin
      gather_valid <= |gather_read;
    end
  end

  always_ff @(posedge gather_clk) begin
    gather_data <= gather_read[0] ? bank_rdata[0] : bank_rdata[1];
  end

endmodule
