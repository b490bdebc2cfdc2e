// ============================================================================
// job_dispatch.sv : bank states, job start and done per tile
// ============================================================================

module job_dispatch
  import bdp_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,

  // Job parameters
  input  logic [15:0]                  eps,
  input  logic [2:0]                   max_sweeps,
  output logic [15:0]                  job_eps,
  output logic [2:0]                   job_max_sweeps,

  // Tile job control
  output logic [TILES-1:0]             job_start,
  input  logic [TILES-1:0]             job_busy,
  input  logic [TILES-1:0]             job_done,
  input  logic [TILES-1:0]             job_sat,

  // Feeder
  input  logic                         load_open,
  input  logic                         load_drop,
  input  logic                         load_good,
  input  logic                         load_group,
  input  logic                         load_bank,
  input  logic [9:0]                   load_subband,
  input  logic                         loaded,
  input  logic                         loaded_group,
  input  logic                         loaded_bank,
  output logic [1:0]                   fill_ready,
  output logic [1:0]                   fill_bank,

  // Gather
  input  logic                         unload_start,
  input  logic [2:0]                   unload_start_tile,
  input  logic                         unload_start_bank,
  input  logic                         unload_end,
  input  logic [2:0]                   unload_end_tile,
  input  logic                         unload_end_bank,
  output logic [TILES-1:0][1:0]        bank_done,
  output logic [1:0][1:0][9:0]         bank_subband,

  // Bank ports
  output logic [TILES-1:0][1:0][1:0]   bank_owner,

  // Status
  output logic [TILES-1:0]             tile_busy,
  output logic                         idle,
  output logic [3:0]                   sat_count
);

  // --------------------------------------------------------------------------
  // Tile inputs
  // --------------------------------------------------------------------------

  logic [TILES-1:0] done_q;
  logic [TILES-1:0] sat_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_q <= '0;
      sat_q <= '0;
      tile_busy <= '0;
    end else begin
      done_q <= job_done;
      sat_q <= job_sat;
      tile_busy <= job_busy;
    end
  end

  // --------------------------------------------------------------------------
  // Job start
  // --------------------------------------------------------------------------

  logic [2:0]       bank_state [TILES][2];
  logic [TILES-1:0] job_bank;
  logic [TILES-1:0] running;
  logic [TILES-1:0] start_now;

  // A job may start in the cycle its predecessor's done is seen, so that
  // the tile waits no longer than the dispatcher latency.
  always_comb begin
    for (int t = 0; t < TILES; t++) begin
      running[t] = (bank_state[t][0] == BANK_ACTIVE) || (bank_state[t][1] == BANK_ACTIVE);
      start_now[t] = (bank_state[t][job_bank[t]] == BANK_READY) && (!running[t] || done_q[t]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_start <= '0;
      job_bank <= '0;
    end else begin
      job_start <= start_now;
      job_bank <= job_bank ^ start_now;
    end
  end

  // Sampled by the tile with job_start
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_eps <= EPS_RESET;
      job_max_sweeps <= MAX_SWEEPS_RESET;
    end else begin
      job_eps <= eps;
      job_max_sweeps <= max_sweeps;
    end
  end

  // --------------------------------------------------------------------------
  // Bank states
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int t = 0; t < TILES; t++) begin
        for (int b = 0; b < 2; b++) begin
          bank_state[t][b] <= BANK_FREE;
        end
      end
    end else begin
      for (int t = 0; t < TILES; t++) begin
        for (int b = 0; b < 2; b++) begin
          case (bank_state[t][b])
            BANK_FREE: begin
              if (load_open && (load_group == t[2]) && (load_bank == b[0])) begin
                bank_state[t][b] <= BANK_LOADING;
              end
            end
            BANK_LOADING: begin
              if (load_drop && (load_group == t[2]) && (load_bank == b[0])) begin
                bank_state[t][b] <= BANK_FREE;
              end else if (loaded && (loaded_group == t[2]) && (loaded_bank == b[0])) begin
                bank_state[t][b] <= BANK_READY;
              end
            end
            BANK_READY: begin
              if (start_now[t] && (job_bank[t] == b[0])) begin
                bank_state[t][b] <= BANK_ACTIVE;
              end
            end
            BANK_ACTIVE: begin
              if (done_q[t]) begin
                bank_state[t][b] <= BANK_DONE;
              end
            end
            BANK_DONE: begin
              if (unload_start && (unload_start_tile == t[2:0]) && (unload_start_bank == b[0])) begin
                bank_state[t][b] <= BANK_UNLOADING;
              end
            end
            BANK_UNLOADING: begin
              if (unload_end && (unload_end_tile == t[2:0]) && (unload_end_bank == b[0])) begin
                bank_state[t][b] <= BANK_FREE;
              end
            end
            default: begin
              bank_state[t][b] <= BANK_FREE;
            end
          endcase
        end
      end
    end
  end

  // Owners seen by the bank ports
  always_comb begin
    for (int t = 0; t < TILES; t++) begin
      for (int b = 0; b < 2; b++) begin
        case (bank_state[t][b])
          BANK_FREE:      bank_owner[t][b] = OWNER_FEEDER;
          BANK_LOADING:   bank_owner[t][b] = OWNER_FEEDER;
          BANK_ACTIVE:    bank_owner[t][b] = OWNER_TILE;
          BANK_DONE:      bank_owner[t][b] = OWNER_GATHER;
          BANK_UNLOADING: bank_owner[t][b] = OWNER_GATHER;
          default:        bank_owner[t][b] = OWNER_NONE;
        endcase
        bank_done[t][b] = bank_state[t][b] == BANK_DONE;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Fill order and subband numbers
  // --------------------------------------------------------------------------

  // Subbands of a group take its banks in turn and leave in the same order.
  // The bank after the last good fill is therefore the first to free.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_bank <= 2'b00;
    end else if (load_good) begin
      fill_bank[load_group] <= !fill_bank[load_group];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_subband <= '0;
    end else if (load_good) begin
      bank_subband[load_group][load_bank] <= load_subband;
    end
  end

  always_comb begin
    for (int g = 0; g < 2; g++) begin
      fill_ready[g] = 1'b1;
      for (int u = 0; u < 4; u++) begin
        if (bank_state[4*g+u][fill_bank[g]] != BANK_FREE) begin
          fill_ready[g] = 1'b0;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Status
  // --------------------------------------------------------------------------

  logic       all_free;
  logic [3:0] sat_sum;

  always_comb begin
    all_free = 1'b1;
    sat_sum = 4'd0;
    for (int t = 0; t < TILES; t++) begin
      if ((bank_state[t][0] != BANK_FREE) || (bank_state[t][1] != BANK_FREE)) begin
        all_free = 1'b0;
      end
      sat_sum = sat_sum + {3'd0, done_q[t] && sat_q[t]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle <= 1'b1;
      sat_count <= 4'd0;
    end else begin
      idle <= all_free;
      sat_count <= sat_sum;
    end
  end

endmodule
