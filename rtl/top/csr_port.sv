// ============================================================================
// csr_port.sv : register handshake across cfg_clk and core_clk
// ============================================================================

module csr_port (
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        tile_reset_n,

  // Register port
  input  logic        csr_req,
  output logic        csr_ack,
  input  logic        csr_we,
  input  logic [11:0] csr_addr,
  input  logic [31:0] csr_wdata,
  output logic [31:0] csr_rdata,

  // Register file
  output logic        reg_access,
  output logic        reg_we,
  output logic [11:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic [31:0] reg_rdata
);

  // --------------------------------------------------------------------------
  // cfg_clk side
  // --------------------------------------------------------------------------

  logic        req_level;
  logic        ack_level;
  logic        ack_seen;
  logic        capture;
  logic        hold_we;
  logic [11:0] hold_addr;
  logic [31:0] hold_wdata;
  logic [31:0] read_hold;

  sync_2ff u_ack_sync (
    .clk      (cfg_clk),
    .rst_n    (cfg_rst_n),
    .async_in (ack_level),
    .sync_out (ack_seen)
  );

  // A new request is taken only after the core side has dropped its
  // acknowledge. The held fields then never change under a core access.
  assign capture = csr_req && !req_level && !csr_ack && !ack_seen;

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      req_level <= 1'b0;
      csr_ack <= 1'b0;
      csr_rdata <= 32'd0;
    end else if (capture) begin
      req_level <= 1'b1;
    end else if (req_level && ack_seen) begin
      req_level <= 1'b0;
      csr_ack <= 1'b1;
      csr_rdata <= read_hold;
    end else if (csr_ack && !csr_req) begin
      csr_ack <= 1'b0;
    end
  end

  // Held request, kept through a cfg reset
  always_ff @(posedge cfg_clk) begin
    if (capture) begin
      hold_we <= csr_we;
      hold_addr <= csr_addr;
      hold_wdata <= csr_wdata;
    end
  end

  // --------------------------------------------------------------------------
  // core_clk side
  // --------------------------------------------------------------------------

  logic req_seen;
  logic pending;
  logic start;

  sync_2ff u_req_sync (
    .clk      (core_clk),
    .rst_n    (core_rst_n),
    .async_in (req_level),
    .sync_out (req_seen)
  );

  // Requests wait until the reset pipeline to the tiles has released
  assign start = req_seen && !ack_level && !pending && tile_reset_n;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      pending <= 1'b0;
      ack_level <= 1'b0;
    end else if (pending) begin
      pending <= 1'b0;
      ack_level <= 1'b1;
    end else if (start) begin
      pending <= 1'b1;
    end else if (!req_seen && ack_level) begin
      ack_level <= 1'b0;
    end
  end

  // Held fields cross here, qualified by the synchronized request
  always_ff @(posedge core_clk) begin
    if (start) begin
      reg_we <= hold_we;
      reg_addr <= hold_addr;
      reg_wdata <= hold_wdata;
    end
  end

  always_ff @(posedge core_clk) begin
    if (pending) begin
      read_hold <= reg_rdata;
    end
  end

  assign reg_access = pending;

endmodule
