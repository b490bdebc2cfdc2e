// ============================================================================
// shiraz_bdp.sv : Shiraz-BDP top level
// ============================================================================

module shiraz_bdp
  import bdp_pkg::*;
(
  input  logic                 core_clk,
  input  logic                 core_rst_n,
  input  logic                 cfg_clk,
  input  logic                 cfg_rst_n,

  // Channel stream
  input  logic                 s_axis_chan_tvalid,
  output logic                 s_axis_chan_tready,
  input  logic [WORD_BITS-1:0] s_axis_chan_tdata,
  input  logic [13:0]          s_axis_chan_tuser,
  input  logic                 s_axis_chan_tlast,

  // Weight stream
  output logic                 m_axis_wgt_tvalid,
  input  logic                 m_axis_wgt_tready,
  output logic [WORD_BITS-1:0] m_axis_wgt_tdata,
  output logic [13:0]          m_axis_wgt_tuser,
  output logic                 m_axis_wgt_tlast,

  // Register port
  input  logic                 csr_req,
  output logic                 csr_ack,
  input  logic                 csr_we,
  input  logic [11:0]          csr_addr,
  input  logic [31:0]          csr_wdata,
  output logic [31:0]          csr_rdata,

  // Scan
  input  logic                 scan_en,
  input  logic                 test_mode,
  input  logic [17:0]          scan_in,
  output logic [17:0]          scan_out
);

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic core_reset_n;
  logic cfg_reset_n;
  logic tile_reset_stage;
  logic tile_reset_n;

  reset_sync u_core_reset_sync (
    .clk         (core_clk),
    .async_rst_n (core_rst_n),
    .test_mode   (test_mode),
    .sync_rst_n  (core_reset_n)
  );

  reset_sync u_cfg_reset_sync (
    .clk         (cfg_clk),
    .async_rst_n (cfg_rst_n),
    .test_mode   (test_mode),
    .sync_rst_n  (cfg_reset_n)
  );

  // Distribution to the tiles and bank ports. These stages carry the reset
  // itself and have none of their own.
  always_ff @(posedge core_clk) begin
    tile_reset_stage <= core_reset_n;
    tile_reset_n <= tile_reset_stage;
  end

  // Chains are stitched by the physical flow
  assign scan_out = 18'd0;

  // ==========================================================================
  // Register port and register file
  // ==========================================================================

  logic        reg_access;
  logic        reg_we;
  logic [11:0] reg_addr;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;
  logic        enable;
  logic [15:0] eps;
  logic [2:0]  max_sweeps;

  csr_port u_csr_port (
    .cfg_clk      (cfg_clk),
    .cfg_rst_n    (cfg_reset_n),
    .core_clk     (core_clk),
    .core_rst_n   (core_reset_n),
    .tile_reset_n (tile_reset_n),
    .csr_req      (csr_req),
    .csr_ack      (csr_ack),
    .csr_we       (csr_we),
    .csr_addr     (csr_addr),
    .csr_wdata    (csr_wdata),
    .csr_rdata    (csr_rdata),
    .reg_access   (reg_access),
    .reg_we       (reg_we),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_rdata    (reg_rdata)
  );

  logic             load_open;
  logic             load_drop;
  logic             load_good;
  logic             load_group;
  logic             load_bank;
  logic [9:0]       load_subband;
  logic [1:0]       drop_count;
  logic [9:0]       drop_subband;
  logic             feeder_inside;
  logic             job_sent;
  logic             output_inside;
  logic [TILES-1:0] tile_busy;
  logic             idle;
  logic [3:0]       sat_count;

  csr_regs u_csr_regs (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .reg_access      (reg_access),
    .reg_we          (reg_we),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_rdata       (reg_rdata),
    .count_subband   (load_good),
    .count_dropped   (drop_count),
    .dropped_subband (drop_subband),
    .count_job       (job_sent),
    .count_sat       (sat_count),
    .tile_busy       (tile_busy),
    .feeder_inside   (feeder_inside),
    .output_inside   (output_inside),
    .idle            (idle),
    .enable          (enable),
    .eps             (eps),
    .max_sweeps      (max_sweeps)
  );

  // ==========================================================================
  // Channel feeder
  // ==========================================================================

  logic [1:0]                        fill_ready;
  logic [1:0]                        fill_bank;
  logic [COLUMNS-1:0]                feed_valid;
  logic [COLUMNS-1:0]                feed_group;
  logic [COLUMNS-1:0]                feed_bank;
  logic [COLUMNS-1:0]                feed_last;
  logic [COLUMNS-1:0][6:0]           feed_addr;
  logic [COLUMNS-1:0][WORD_BITS-1:0] feed_data;

  chan_feeder u_chan_feeder (
    .clk                (core_clk),
    .rst_n              (core_reset_n),
    .tile_reset_n       (tile_reset_n),
    .scan_en            (scan_en),
    .s_axis_chan_tvalid (s_axis_chan_tvalid),
    .s_axis_chan_tready (s_axis_chan_tready),
    .s_axis_chan_tdata  (s_axis_chan_tdata),
    .s_axis_chan_tuser  (s_axis_chan_tuser),
    .s_axis_chan_tlast  (s_axis_chan_tlast),
    .enable             (enable),
    .fill_ready         (fill_ready),
    .fill_bank          (fill_bank),
    .load_open          (load_open),
    .load_drop          (load_drop),
    .load_good          (load_good),
    .load_group         (load_group),
    .load_bank          (load_bank),
    .load_subband       (load_subband),
    .drop_count         (drop_count),
    .drop_subband       (drop_subband),
    .subband_open       (feeder_inside),
    .feed_valid         (feed_valid),
    .feed_group         (feed_group),
    .feed_bank          (feed_bank),
    .feed_last          (feed_last),
    .feed_addr          (feed_addr),
    .feed_data          (feed_data)
  );

  // ==========================================================================
  // Job dispatcher
  // ==========================================================================

  logic [TILES-1:0]                job_start;
  logic [TILES-1:0]                job_busy;
  logic [TILES-1:0]                job_done;
  logic [TILES-1:0]                job_sat;
  logic [15:0]                     job_eps;
  logic [2:0]                      job_max_sweeps;
  logic                            unload_start;
  logic [2:0]                      unload_start_tile;
  logic                            unload_start_bank;
  logic                            unload_end;
  logic [2:0]                      unload_end_tile;
  logic                            unload_end_bank;
  logic [TILES-1:0][1:0]           bank_done;
  logic [1:0][1:0][9:0]            bank_subband;
  logic [TILES-1:0][1:0][1:0]      bank_owner;

  // A subband is ready once its last word has passed the last column
  job_dispatch u_job_dispatch (
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .eps               (eps),
    .max_sweeps        (max_sweeps),
    .job_eps           (job_eps),
    .job_max_sweeps    (job_max_sweeps),
    .job_start         (job_start),
    .job_busy          (job_busy),
    .job_done          (job_done),
    .job_sat           (job_sat),
    .load_open         (load_open),
    .load_drop         (load_drop),
    .load_good         (load_good),
    .load_group        (load_group),
    .load_bank         (load_bank),
    .load_subband      (load_subband),
    .loaded            (feed_valid[COLUMNS-1] && feed_last[COLUMNS-1]),
    .loaded_group      (feed_group[COLUMNS-1]),
    .loaded_bank       (feed_bank[COLUMNS-1]),
    .fill_ready        (fill_ready),
    .fill_bank         (fill_bank),
    .unload_start      (unload_start),
    .unload_start_tile (unload_start_tile),
    .unload_start_bank (unload_start_bank),
    .unload_end        (unload_end),
    .unload_end_tile   (unload_end_tile),
    .unload_end_bank   (unload_end_bank),
    .bank_done         (bank_done),
    .bank_subband      (bank_subband),
    .bank_owner        (bank_owner),
    .tile_busy         (tile_busy),
    .idle              (idle),
    .sat_count         (sat_count)
  );

  // ==========================================================================
  // Weight gather
  // ==========================================================================

  logic [COLUMNS-1:0]                read_valid;
  logic [COLUMNS-1:0][2:0]           read_tile;
  logic [COLUMNS-1:0]                read_bank;
  logic [COLUMNS-1:0][ADDR_BITS-1:0] read_addr;
  logic [TILES-1:0]                  gather_valid;
  logic [TILES-1:0][WORD_BITS-1:0]   gather_data;

  wgt_gather u_wgt_gather (
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .scan_en           (scan_en),
    .bank_done         (bank_done),
    .bank_subband      (bank_subband),
    .unload_start      (unload_start),
    .unload_start_tile (unload_start_tile),
    .unload_start_bank (unload_start_bank),
    .unload_end        (unload_end),
    .unload_end_tile   (unload_end_tile),
    .unload_end_bank   (unload_end_bank),
    .read_valid        (read_valid),
    .read_tile         (read_tile),
    .read_bank         (read_bank),
    .read_addr         (read_addr),
    .gather_valid      (gather_valid),
    .gather_data       (gather_data),
    .m_axis_wgt_tvalid (m_axis_wgt_tvalid),
    .m_axis_wgt_tready (m_axis_wgt_tready),
    .m_axis_wgt_tdata  (m_axis_wgt_tdata),
    .m_axis_wgt_tuser  (m_axis_wgt_tuser),
    .m_axis_wgt_tlast  (m_axis_wgt_tlast),
    .job_sent          (job_sent),
    .output_inside     (output_inside)
  );

  // ==========================================================================
  // Bank ports
  // ==========================================================================

  // Column c holds tiles c and c+4
  logic [TILES-1:0]                mem_ce;
  logic [TILES-1:0]                mem_we;
  logic [TILES-1:0][ADDR_BITS-1:0] mem_addr;
  logic [TILES-1:0][WORD_BITS-1:0] mem_wdata;
  logic [TILES-1:0][WORD_BITS-1:0] mem_rdata;

  bank_port #(
    .TILE (0)
  ) u_bank_port_0 (
    .clk          (core_clk),
    .rst_n        (tile_reset_n),
    .scan_en      (scan_en),
    .mem_ce       (mem_ce[0]),
    .mem_we       (mem_we[0]),
    .mem_addr     (mem_addr[0]),
    .mem_wdata    (mem_wdata[0]),
    .mem_rdata    (mem_rdata[0]),
    .bank_owner   (bank_owner[0]),
    .feed_valid   (feed_valid[0]),
    .feed_group   (feed_group[0]),
    .feed_bank    (feed_bank[0]),
    .feed_addr    (feed_addr[0]),
    .feed_data    (feed_data[0]),
    .read_valid   (read_valid[0]),
    .read_tile    (read_tile[0]),
    .read_bank    (read_bank[0]),
    .read_addr    (read_addr[0]),
    .gather_valid (gather_valid[0]),
    .gather_data  (gather_data[0])
  );

  bank_port #(
    .TILE (1)
  ) u_bank_port_1 (
    .clk          (core_clk),
    .rst_n        (tile_reset_n),
    .scan_en      (scan_en),
    .mem_ce       (mem_ce[1]),
    .mem_we       (mem_we[1]),
    .mem_addr     (mem_addr[1]),
    .mem_wdata    (mem_wdata[1]),
    .mem_rdata    (mem_rdata[1]),
    .bank_owner   (bank_owner[1]),
    .feed_valid   (feed_valid[1]),
    .feed_group   (feed_group[1]),
    .feed_bank    (feed_bank[1]),
    .feed_addr    (feed_addr[1]),
    .feed_data    (feed_data[1]),
    .read_valid   (read_valid[1]),
    .read_tile    (read_tile[1]),
    .read_bank    (read_bank[1]),
    .read_addr    (read_addr[1]),
    .gather_valid (gather_valid[1]),
    .gather_data  (gather_data[1])
  );

  bank_port #(
    .TILE (2)
  ) u_bank_port_2 (
    .clk          (core_clk),
    .rst_n        (tile_reset_n),
    .scan_en      (scan_en),
    .mem_ce       (mem_ce[2]),
    .mem_we       (mem_we[2]),
    .mem_addr     (mem_addr[2]),
    .mem_wdata    (mem_wdata[2]),
    .mem_rdata    (mem_rdata[2]),
    .bank_owner   (bank_owner[2]),
    .feed_valid   (feed_valid[2]),
    .feed_group   (feed_group[2]),
    .feed_bank    (feed_bank[2]),
    .feed_addr    (feed_addr[2]),
    .feed_data    (feed_data[2]),
    .read_valid   (read_valid[2]),
    .read_tile    (read_tile[2]),
    .read_bank    (read_bank[2]),
    .read_addr    (read_addr[2]),
    .gather_valid (gather_valid[2]),
    .gather_data  (gather_data[2])
  );

  bank_port #(
    .TILE (3)
  ) u_bank_port_3 (
    .clk          (core_clk),
    .rst_n        (tile_reset_n),
    .scan_en      (scan_en),
    .mem_ce       (mem_ce[3]),
    .mem_we       (mem_we[3]),
    .mem_addr     (mem_addr[3]),
    .mem_wdata    (mem_wdata[3]),
    .mem_rdata    (mem_rdata[3]),
    .bank_owner   (bank_owner[3]),
    .feed_valid   (feed_valid[3]),
    .feed_group   (feed_group[3]),
    .feed_bank    (feed_bank[3]),
    .feed_addr    (feed_addr[3]),
    .feed_data    (feed_data[3]),
    .read_valid   (read_valid[3]),
    .read_tile    (read_tile[3]),
    .read_bank    (read_bank[3]),
    .read_addr    (read_addr[3]),
    .gather_valid (gather_valid[3]),
    .gather_data  (gather_data[3])
  );

  bank_port #(
    .TILE (4)
  ) u_bank_port_4 (
    .clk          (core_clk),
    .rst_n        (tile_reset_n),
    .scan_en      (scan_en),
    .mem_ce       (mem_ce[4]),
    .mem_we       (mem_we[4]),
    .mem_addr     (mem_addr[4]),
    .mem_wdata    (mem_wdata[4]),
    .mem_rdata    (mem_rdata[4]),
    .bank_owner   (bank_owner[4]),
    .feed_valid   (feed_valid[0]),
    .feed_group   (feed_group[0]),
    .feed_bank    (feed_bank[0]),
    .feed_addr    (feed_addr[0]),
    .feed_data    (feed_data[0]),
    .read_valid   (read_valid[0]),
    .read_tile    (read_tile[0]),
    .read_bank    (read_bank[0]),
    .read_addr    (read_addr[0]),
    .gather_valid (gather_valid[4]),
    .gather_data  (gather_data[4])
  );

  bank_port #(
    .TILE (5)
  ) u_bank_port_5 (
    .clk          (core_clk),
    .rst_n        (tile_reset_n),
    .scan_en      (scan_en),
    .mem_ce       (mem_ce[5]),
    .mem_we       (mem_we[5]),
    .mem_addr     (mem_addr[5]),
    .mem_wdata    (mem_wdata[5]),
    .mem_rdata    (mem_rdata[5]),
    .bank_owner   (bank_owner[5]),
    .feed_valid   (feed_valid[1]),
    .feed_group   (feed_group[1]),
    .feed_bank    (feed_bank[1]),
    .feed_addr    (feed_addr[1]),
    .feed_data    (feed_data[1]),
    .read_valid   (read_valid[1]),
    .read_tile    (read_tile[1]),
    .read_bank    (read_bank[1]),
    .read_addr    (read_addr[1]),
    .gather_valid (gather_valid[5]),
    .gather_data  (gather_data[5])
  );

  bank_port #(
    .TILE (6)
  ) u_bank_port_6 (
    .clk          (core_clk),
    .rst_n        (tile_reset_n),
    .scan_en      (scan_en),
    .mem_ce       (mem_ce[6]),
    .mem_we       (mem_we[6]),
    .mem_addr     (mem_addr[6]),
    .mem_wdata    (mem_wdata[6]),
    .mem_rdata    (mem_rdata[6]),
    .bank_owner   (bank_owner[6]),
    .feed_valid   (feed_valid[2]),
    .feed_group   (feed_group[2]),
    .feed_bank    (feed_bank[2]),
    .feed_addr    (feed_addr[2]),
    .feed_data    (feed_data[2]),
    .read_valid   (read_valid[2]),
    .read_tile    (read_tile[2]),
    .read_bank    (read_bank[2]),
    .read_addr    (read_addr[2]),
    .gather_valid (gather_valid[6]),
    .gather_data  (gather_data[6])
  );

  bank_port #(
    .TILE (7)
  ) u_bank_port_7 (
    .clk          (core_clk),
    .rst_n        (tile_reset_n),
    .scan_en      (scan_en),
    .mem_ce       (mem_ce[7]),
    .mem_we       (mem_we[7]),
    .mem_addr     (mem_addr[7]),
    .mem_wdata    (mem_wdata[7]),
    .mem_rdata    (mem_rdata[7]),
    .bank_owner   (bank_owner[7]),
    .feed_valid   (feed_valid[3]),
    .feed_group   (feed_group[3]),
    .feed_bank    (feed_bank[3]),
    .feed_addr    (feed_addr[3]),
    .feed_data    (feed_data[3]),
    .read_valid   (read_valid[3]),
    .read_tile    (read_tile[3]),
    .read_bank    (read_bank[3]),
    .read_addr    (read_addr[3]),
    .gather_valid (gather_valid[7]),
    .gather_data  (gather_data[7])
  );

  // ==========================================================================
  // Tiles
  // ==========================================================================

  bdp_tile u_tile_0 (
    .core_clk       (core_clk),
    .rst_n          (tile_reset_n),
    .job_start      (job_start[0]),
    .job_user       (2'd0),
    .job_eps        (job_eps),
    .job_max_sweeps (job_max_sweeps),
    .job_busy       (job_busy[0]),
    .job_done       (job_done[0]),
    .job_sweeps     (),
    .job_sat        (job_sat[0]),
    .mem_ce         (mem_ce[0]),
    .mem_we         (mem_we[0]),
    .mem_addr       (mem_addr[0]),
    .mem_wdata      (mem_wdata[0]),
    .mem_rdata      (mem_rdata[0]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[1:0]),
    .scan_out       ()
  );

  bdp_tile u_tile_1 (
    .core_clk       (core_clk),
    .rst_n          (tile_reset_n),
    .job_start      (job_start[1]),
    .job_user       (2'd1),
    .job_eps        (job_eps),
    .job_max_sweeps (job_max_sweeps),
    .job_busy       (job_busy[1]),
    .job_done       (job_done[1]),
    .job_sweeps     (),
    .job_sat        (job_sat[1]),
    .mem_ce         (mem_ce[1]),
    .mem_we         (mem_we[1]),
    .mem_addr       (mem_addr[1]),
    .mem_wdata      (mem_wdata[1]),
    .mem_rdata      (mem_rdata[1]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[3:2]),
    .scan_out       ()
  );

  bdp_tile u_tile_2 (
    .core_clk       (core_clk),
    .rst_n          (tile_reset_n),
    .job_start      (job_start[2]),
    .job_user       (2'd2),
    .job_eps        (job_eps),
    .job_max_sweeps (job_max_sweeps),
    .job_busy       (job_busy[2]),
    .job_done       (job_done[2]),
    .job_sweeps     (),
    .job_sat        (job_sat[2]),
    .mem_ce         (mem_ce[2]),
    .mem_we         (mem_we[2]),
    .mem_addr       (mem_addr[2]),
    .mem_wdata      (mem_wdata[2]),
    .mem_rdata      (mem_rdata[2]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[5:4]),
    .scan_out       ()
  );

  bdp_tile u_tile_3 (
    .core_clk       (core_clk),
    .rst_n          (tile_reset_n),
    .job_start      (job_start[3]),
    .job_user       (2'd3),
    .job_eps        (job_eps),
    .job_max_sweeps (job_max_sweeps),
    .job_busy       (job_busy[3]),
    .job_done       (job_done[3]),
    .job_sweeps     (),
    .job_sat        (job_sat[3]),
    .mem_ce         (mem_ce[3]),
    .mem_we         (mem_we[3]),
    .mem_addr       (mem_addr[3]),
    .mem_wdata      (mem_wdata[3]),
    .mem_rdata      (mem_rdata[3]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[7:6]),
    .scan_out       ()
  );

  bdp_tile u_tile_4 (
    .core_clk       (core_clk),
    .rst_n          (tile_reset_n),
    .job_start      (job_start[4]),
    .job_user       (2'd0),
    .job_eps        (job_eps),
    .job_max_sweeps (job_max_sweeps),
    .job_busy       (job_busy[4]),
    .job_done       (job_done[4]),
    .job_sweeps     (),
    .job_sat        (job_sat[4]),
    .mem_ce         (mem_ce[4]),
    .mem_we         (mem_we[4]),
    .mem_addr       (mem_addr[4]),
    .mem_wdata      (mem_wdata[4]),
    .mem_rdata      (mem_rdata[4]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[9:8]),
    .scan_out       ()
  );

  bdp_tile u_tile_5 (
    .core_clk       (core_clk),
    .rst_n          (tile_reset_n),
    .job_start      (job_start[5]),
    .job_user       (2'd1),
    .job_eps        (job_eps),
    .job_max_sweeps (job_max_sweeps),
    .job_busy       (job_busy[5]),
    .job_done       (job_done[5]),
    .job_sweeps     (),
    .job_sat        (job_sat[5]),
    .mem_ce         (mem_ce[5]),
    .mem_we         (mem_we[5]),
    .mem_addr       (mem_addr[5]),
    .mem_wdata      (mem_wdata[5]),
    .mem_rdata      (mem_rdata[5]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[11:10]),
    .scan_out       ()
  );

  bdp_tile u_tile_6 (
    .core_clk       (core_clk),
    .rst_n          (tile_reset_n),
    .job_start      (job_start[6]),
    .job_user       (2'd2),
    .job_eps        (job_eps),
    .job_max_sweeps (job_max_sweeps),
    .job_busy       (job_busy[6]),
    .job_done       (job_done[6]),
    .job_sweeps     (),
    .job_sat        (job_sat[6]),
    .mem_ce         (mem_ce[6]),
    .mem_we         (mem_we[6]),
    .mem_addr       (mem_addr[6]),
    .mem_wdata      (mem_wdata[6]),
    .mem_rdata      (mem_rdata[6]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[13:12]),
    .scan_out       ()
  );

  bdp_tile u_tile_7 (
    .core_clk       (core_clk),
    .rst_n          (tile_reset_n),
    .job_start      (job_start[7]),
    .job_user       (2'd3),
    .job_eps        (job_eps),
    .job_max_sweeps (job_max_sweeps),
    .job_busy       (job_busy[7]),
    .job_done       (job_done[7]),
    .job_sweeps     (),
    .job_sat        (job_sat[7]),
    .mem_ce         (mem_ce[7]),
    .mem_we         (mem_we[7]),
    .mem_addr       (mem_addr[7]),
    .mem_wdata      (mem_wdata[7]),
    .mem_rdata      (mem_rdata[7]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[15:14]),
    .scan_out       ()
  );

endmodule
