// ============================================================================
// csr_regs.sv : control, status and counter registers
// ============================================================================

module csr_regs
  import bdp_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  // Access from the register port
  input  logic             reg_access,
  input  logic             reg_we,
  input  logic [11:0]      reg_addr,
  input  logic [31:0]      reg_wdata,
  output logic [31:0]      reg_rdata,

  // Events
  input  logic             count_subband,
  input  logic [1:0]       count_dropped,
  input  logic [9:0]       dropped_subband,
  input  logic             count_job,
  input  logic [3:0]       count_sat,

  // Status
  input  logic [TILES-1:0] tile_busy,
  input  logic             feeder_inside,
  input  logic             output_inside,
  input  logic             idle,

  // Controls
  output logic             enable,
  output logic [15:0]      eps,
  output logic [2:0]       max_sweeps
);

  // --------------------------------------------------------------------------
  // Write decode
  // --------------------------------------------------------------------------

  logic [9:0] word;
  logic       write;
  logic       write_ctrl;
  logic       write_eps;
  logic       write_sweeps;
  logic       clear;

  assign word = reg_addr[11:2];
  assign write = reg_access && reg_we;
  assign write_ctrl = write && (word == REG_CTRL[11:2]);
  assign write_eps = write && (word == REG_EPS[11:2]);
  assign write_sweeps = write && (word == REG_MAX_SWEEPS[11:2]);
  assign clear = write_ctrl && reg_wdata[1];

  // --------------------------------------------------------------------------
  // Control registers
  // --------------------------------------------------------------------------

  logic [2:0] sweeps_written;

  // Limits outside 1 to 6 are folded to the nearest legal value
  always_comb begin
    case (reg_wdata[2:0])
      3'd0:    sweeps_written = 3'd1;
      3'd7:    sweeps_written = 3'd6;
      default: sweeps_written = reg_wdata[2:0];
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable <= 1'b0;
      eps <= EPS_RESET;
      max_sweeps <= MAX_SWEEPS_RESET;
    end else begin
      if (write_ctrl) begin
        enable <= reg_wdata[0];
      end
      if (write_eps) begin
        eps <= reg_wdata[15:0];
      end
      if (write_sweeps) begin
        max_sweeps <= sweeps_written;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Counters
  // --------------------------------------------------------------------------

  logic [31:0] subbands;
  logic [31:0] jobs;
  logic [31:0] dropped;
  logic [31:0] sat_jobs;
  logic [9:0]  err_subband;
  logic        err_seen;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      subbands <= 32'd0;
      jobs <= 32'd0;
      dropped <= 32'd0;
      sat_jobs <= 32'd0;
      err_seen <= 1'b0;
    end else begin
      subbands <= subbands + {31'd0, count_subband};
      jobs <= jobs + {31'd0, count_job};
      dropped <= dropped + {30'd0, count_dropped};
      sat_jobs <= sat_jobs + {28'd0, count_sat};
      err_seen <= err_seen || (count_dropped != 2'd0);
    end
  end

  // The subband number is kept by CLEAR
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      err_subband <= 10'd0;
    end else if (count_dropped != 2'd0) begin
      err_subband <= dropped_subband;
    end
  end

  // --------------------------------------------------------------------------
  // Read mux
  // --------------------------------------------------------------------------

  always_comb begin
    case (word)
      REG_ID[11:2]:          reg_rdata = ID_VALUE;
      REG_CTRL[11:2]:        reg_rdata = {31'd0, enable};
      REG_STATUS[11:2]:      reg_rdata = {21'd0, idle, output_inside, feeder_inside, tile_busy};
      REG_EPS[11:2]:         reg_rdata = {16'd0, eps};
      REG_MAX_SWEEPS[11:2]:  reg_rdata = {29'd0, max_sweeps};
      REG_SUBBANDS[11:2]:    reg_rdata = subbands;
      REG_JOBS[11:2]:        reg_rdata = jobs;
      REG_ERR_SUBBAND[11:2]: reg_rdata = {err_seen, 21'd0, err_subband};
      REG_DROPPED[11:2]:     reg_rdata = dropped;
      REG_SAT_JOBS[11:2]:    reg_rdata = sat_jobs;
      default:               reg_rdata = 32'd0;
    endcase
  end

endmodule
