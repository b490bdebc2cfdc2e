// ============================================================================
// shiraz_bdp_tb.sv : top-level self-checking testbench
// ============================================================================

`timescale 1ns/1ps

module shiraz_bdp_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam real         CFG_PERIOD      = 4.0;
  localparam real         CFG_PHASE       = 1.373;
  localparam int          CORE_RESET_MIN  = 32;
  localparam int          CFG_RESET_MIN   = 8;
  localparam int          RESET_ENTRY     = 3;
  localparam int          JOB_TARGET      = 6000;
  localparam int          CSR_TIMEOUT     = 400;
  localparam int          STALL_LIMIT     = 15000;
  localparam longint      RUN_LIMIT       = 100000;
  localparam int          ERROR_LIMIT     = 25;
  localparam real         NORM_TOLERANCE  = 1.0e-3;
  localparam real         NULL_LIMIT_DB   = -40.0;
  localparam int          FULL_SWEEPS     = 6;

  // what the channel port shows while tvalid is 0
  localparam int          FILL_HOLD       = 0;
  localparam int          FILL_ZERO       = 1;
  localparam int          FILL_RANDOM     = 2;
  localparam int          FILL_NEXT       = 3;

  // Fewest idle cycles of each fill that the stretches must show with
  // tready at 1. Between subbands only a few pauses find tready high, since
  // a target group with both banks full holds it low.
  localparam int          SHOWN_INSIDE    = 50;
  localparam int          SHOWN_BETWEEN   = 2;

  // Bound on |w_l^H w_m| between the weight columns of one job, from
  // Shiraz-BDP specification, section 3.8 (Jacobi rotation)
  localparam real         ORTHO_LIMIT     = 3.0e-3;

  // register map
  localparam logic [11:0] REG_ID          = 12'h000;
  localparam logic [11:0] REG_CTRL        = 12'h004;
  localparam logic [11:0] REG_STATUS      = 12'h008;
  localparam logic [11:0] REG_EPS         = 12'h00C;
  localparam logic [11:0] REG_MAX_SWEEPS  = 12'h010;
  localparam logic [11:0] REG_SUBBANDS    = 12'h014;
  localparam logic [11:0] REG_JOBS        = 12'h018;
  localparam logic [11:0] REG_ERR_SUBBAND = 12'h01C;
  localparam logic [11:0] REG_DROPPED     = 12'h020;
  localparam logic [11:0] REG_SAT_JOBS    = 12'h024;

  localparam logic [31:0] ID_VALUE        = 32'h5B0D_0100;
  localparam logic [31:0] EPS_RESET       = 32'h0000_0040;
  localparam logic [31:0] MAX_RESET       = 32'h0000_0006;
  localparam logic [31:0] STATUS_IDLE     = 32'h0000_0400;
  localparam logic [31:0] ALL_BITS        = 32'hFFFF_FFFF;

  // ==========================================================================
  // Ports of the design
  // ==========================================================================

  logic         core_clk           = 1'b0;
  logic         cfg_clk            = 1'b0;
  logic         core_rst_n         = 1'b0;
  logic         cfg_rst_n          = 1'b0;

  logic         s_axis_chan_tvalid = 1'b0;
  logic         s_axis_chan_tready;
  logic [127:0] s_axis_chan_tdata  = '0;
  logic [13:0]  s_axis_chan_tuser  = '0;
  logic         s_axis_chan_tlast  = 1'b0;

  logic         m_axis_wgt_tvalid;
  logic         m_axis_wgt_tready  = 1'b0;
  logic [127:0] m_axis_wgt_tdata;
  logic [13:0]  m_axis_wgt_tuser;
  logic         m_axis_wgt_tlast;

  logic         csr_req            = 1'b0;
  logic         csr_ack;
  logic         csr_we             = 1'b0;
  logic [11:0]  csr_addr           = '0;
  logic [31:0]  csr_wdata          = '0;
  logic [31:0]  csr_rdata;

  logic         scan_en            = 1'b0;
  logic         test_mode          = 1'b0;
  logic [17:0]  scan_in            = '0;
  logic [17:0]  scan_out;

  shiraz_bdp dut (
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_n),
    .cfg_clk            (cfg_clk),
    .cfg_rst_n          (cfg_rst_n),
    .s_axis_chan_tvalid (s_axis_chan_tvalid),
    .s_axis_chan_tready (s_axis_chan_tready),
    .s_axis_chan_tdata  (s_axis_chan_tdata),
    .s_axis_chan_tuser  (s_axis_chan_tuser),
    .s_axis_chan_tlast  (s_axis_chan_tlast),
    .m_axis_wgt_tvalid  (m_axis_wgt_tvalid),
    .m_axis_wgt_tready  (m_axis_wgt_tready),
    .m_axis_wgt_tdata   (m_axis_wgt_tdata),
    .m_axis_wgt_tuser   (m_axis_wgt_tuser),
    .m_axis_wgt_tlast   (m_axis_wgt_tlast),
    .csr_req            (csr_req),
    .csr_ack            (csr_ack),
    .csr_we             (csr_we),
    .csr_addr           (csr_addr),
    .csr_wdata          (csr_wdata),
    .csr_rdata          (csr_rdata),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in),
    .scan_out           (scan_out)
  );

  // ==========================================================================
  // Bench state
  // ==========================================================================

  // run
  string        test_name         = "";
  string        case_root         = "tests/cases";
  logic [31:0]  seed              = 32'd1;
  real          core_period       = 0.74;
  longint       core_cycle        = 0;
  longint       progress_count    = 0;
  longint       progress_cycle    = 0;
  int           error_count       = 0;
  bit           stop_run          = 1'b0;
  bit           power_on_done     = 1'b0;
  logic [31:0]  seq_random        = 32'h1234_5678;
  logic [31:0]  in_random         = 32'h2468_ACE1;
  logic [31:0]  out_random        = 32'h1357_9BDF;
  logic [31:0]  idle_random       = 32'h0F1E_2D3C;

  // loaded case
  int           load_posted       = 0;
  int           load_served       = 0;
  string        load_name         = "";
  string        case_name         = "";
  logic [13:0]  case_in_user [$];
  logic         case_in_last [$];
  logic [127:0] case_in_data [$];
  logic [13:0]  case_exp_user [$];
  logic         case_exp_last [$];
  logic [127:0] case_exp_data [$];
  int           case_job_subband [$];
  int           case_job_user [$];
  int           case_job_sweeps [$];
  int           case_job_sat [$];
  int           case_job_model [$];
  logic [31:0]  case_eps          = EPS_RESET;
  int           case_max_written  = 6;

  // channel input
  logic [13:0]  send_user [$];
  logic         send_last [$];
  logic [127:0] send_data [$];
  int           send_pause [$];
  int           send_fill [$];
  bit           chan_offered      = 1'b0;
  int           chan_gap          = 0;
  bit           chan_hold         = 1'b0;
  int           gap_percent       = 0;
  int           gap_max           = 1;
  int           core_low_edges    = 0;
  bit           core_low_before   = 1'b0;
  longint       accepted_beats    = 0;

  // idle cycles
  int           fill_queued       = FILL_HOLD;
  int           fill_now          = FILL_HOLD;
  int           fill_shown        = FILL_HOLD;
  logic [13:0]  taken_user        = '0;
  logic         taken_last        = 1'b0;
  logic [127:0] taken_data        = '0;
  int           idle_shown [4][2];

  // feeder model
  bit           feed_open         = 1'b0;
  logic [9:0]   feed_subband      = '0;
  int           feed_index        = 0;
  bit           feed_bad          = 1'b0;
  logic [3:0]   feed_prev_row     = '0;
  logic [127:0] feed_beats [128];
  logic [9:0]   good_subband [$];
  longint       good_load [$];
  logic [127:0] good_channel [$];
  int           expected_good     = 0;

  // weight output
  logic [13:0]  exp_user [$];
  logic         exp_last [$];
  logic [127:0] exp_data [$];
  int           exp_sat [$];
  int           exp_limit [$];
  int           ready_percent     = 100;
  bit           ready_vary        = 1'b0;
  int           ready_phase       = 0;
  bit           out_stall         = 1'b0;
  bit           out_hold_pending  = 1'b0;
  logic [127:0] held_data         = '0;
  logic [13:0]  held_user         = '0;
  logic         held_last         = 1'b0;
  longint       out_beats_total   = 0;
  int           out_job_index     = 0;
  int           out_beat_in_job   = 0;
  logic [127:0] job_beats [32];
  longint       job_complete [$];
  longint       subband_done [$];

  // figures
  longint       max_job_cycles    = 0;
  bit           second_job_seen   = 1'b0;
  real          worst_null_db     = -400.0;
  real          worst_norm_error  = 0.0;
  real          worst_ortho       = 0.0;
  int           ortho_jobs        = 0;
  int           jobs_checked      = 0;
  int           zero_columns      = 0;

  // register model
  bit           reg_enable        = 1'b0;
  logic [31:0]  reg_eps           = EPS_RESET;
  logic [31:0]  reg_max           = MAX_RESET;
  bit           enable_known_zero = 1'b1;
  bit           enable_pending    = 1'b0;
  int           cnt_subbands      = 0;
  int           cnt_jobs          = 0;
  int           cnt_dropped       = 0;
  int           cnt_sat           = 0;
  bit           err_flag          = 1'b0;
  logic [9:0]   err_number        = '0;

  // register port
  int           csr_posted        = 0;
  int           csr_served        = 0;
  bit           post_write        = 1'b0;
  logic [11:0]  post_address      = '0;
  logic [31:0]  post_wdata        = '0;
  bit           post_now          = 1'b0;
  logic [31:0]  served_rdata      = '0;
  bit           served_done       = 1'b0;
  bit           csr_abort         = 1'b0;
  bit           csr_raised        = 1'b0;
  longint       csr_raise_cycle   = 0;
  longint       csr_end_cycle     = 0;
  realtime      csr_raise_time    = 0.0;
  realtime      core_assert_time  = 0.0;
  bit           ack_before        = 1'b0;
  int           cfg_low_edges     = 0;
  bit           cfg_low_before    = 1'b0;

  // register steps
  bit           step_write [$];
  logic [11:0]  step_address [$];
  logic [31:0]  step_data [$];
  logic [31:0]  step_mask [$];
  string        step_label [$];

  // ==========================================================================
  // Messages and end of run
  // ==========================================================================

  function automatic void report_error(input string text);
    error_count++;
    $display("ERROR [%0t] %s", $realtime, text);
    if (error_count >= ERROR_LIMIT) begin
      stop_run = 1'b1;
    end
  endfunction

  function automatic void fatal(input string text);
    report_error(text);
    stop_run = 1'b1;
  endfunction

  // The run ends here only, at the end of the sequence or on a fatal error.
  initial begin
    wait (stop_run);
    $display("SUMMARY test=%s cycles=%0d beats_in=%0d beats_out=%0d jobs_checked=%0d zero_columns=%0d",
             test_name, core_cycle, accepted_beats, out_beats_total, jobs_checked, zero_columns);
    if (jobs_checked > 0) begin
      $display("SUMMARY worst_null_depth_db=%0.1f worst_norm_error=%0.2e max_job_cycles=%0d",
               worst_null_db, worst_norm_error, max_job_cycles);
      $display("SUMMARY worst_orthogonality=%0.2e over %0d jobs, limit %0.1e",
               worst_ortho, ortho_jobs, ORTHO_LIMIT);
    end
    if (second_job_seen) begin
      $display("FIGURE job_cycles %0d", max_job_cycles);
    end
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", error_count);
    end
    $finish;
  end

  // ==========================================================================
  // Random numbers
  // ==========================================================================

  // Own xorshift generator, so that a seed repeats a run on any simulator.
  function automatic logic [31:0] next_random(inout logic [31:0] state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  function automatic int random_below(inout logic [31:0] state, input int limit);
    logic [31:0] value;
    value = next_random(state);
    return int'(value % limit);
  endfunction

  function automatic int random_range(inout logic [31:0] state, input int low, input int high);
    return low + random_below(state, high - low + 1);
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================

  initial begin
    if ($value$plusargs("period_ns=%f", core_period)) begin
      $display("core_clk period %0.3f ns", core_period);
    end
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
    end
  end

  // cfg_clk starts off the core_clk grid, so that edges never coincide
  initial begin
    #(CFG_PHASE);
    forever begin
      #(CFG_PERIOD / 2.0);
      cfg_clk = ~cfg_clk;
    end
  end

  // ==========================================================================
  // Case files
  // ==========================================================================

  function automatic bit blank_line(input string line);
    if (line.len() < 3) begin
      return 1'b1;
    end
    return line.getc(0) == "#";
  endfunction

  task automatic read_beats(input string path, input bit expected, output int count);
    int           fd;
    int           fields;
    string        line;
    logic [13:0]  user;
    logic [3:0]   last;
    logic [127:0] data;
    count = 0;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fatal($sformatf("cannot open %s", path));
      return;
    end
    while ($fgets(line, fd) != 0) begin
      if (blank_line(line)) begin
        continue;
      end
      fields = $sscanf(line, "%h %h %h", user, last, data);
      if (fields != 3) begin
        fatal($sformatf("%s: unreadable line '%s'", path, line));
        break;
      end
      if (expected) begin
        case_exp_user.push_back(user);
        case_exp_last.push_back(last[0]);
        case_exp_data.push_back(data);
      end else begin
        case_in_user.push_back(user);
        case_in_last.push_back(last[0]);
        case_in_data.push_back(data);
      end
      count++;
    end
    $fclose(fd);
  endtask

  task automatic read_settings(input string path);
    int    fd;
    int    fields;
    string line;
    string key;
    string value;
    case_eps = EPS_RESET;
    case_max_written = 6;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fatal($sformatf("cannot open %s", path));
      return;
    end
    while ($fgets(line, fd) != 0) begin
      if (blank_line(line)) begin
        continue;
      end
      fields = $sscanf(line, "%s %s", key, value);
      if (fields == 2 && key == "EPS") begin
        fields = $sscanf(value, "%h", case_eps);
      end else if (fields == 2 && key == "MAX_SWEEPS") begin
        fields = $sscanf(value, "%d", case_max_written);
      end else begin
        fatal($sformatf("%s: unreadable line '%s'", path, line));
      end
    end
    $fclose(fd);
  endtask

  task automatic read_jobs(input string path);
    int    fd;
    int    fields;
    string line;
    int    subband;
    int    user;
    int    sweeps;
    int    saturated;
    int    cycles;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fatal($sformatf("cannot open %s", path));
      return;
    end
    while ($fgets(line, fd) != 0) begin
      if (blank_line(line)) begin
        continue;
      end
      fields = $sscanf(line, "%d %d %d %d %d", subband, user, sweeps, saturated, cycles);
      if (fields != 5) begin
        fatal($sformatf("%s: unreadable line '%s'", path, line));
        break;
      end
      case_job_subband.push_back(subband);
      case_job_user.push_back(user);
      case_job_sweeps.push_back(sweeps);
      case_job_sat.push_back(saturated);
      case_job_model.push_back(cycles);
    end
    $fclose(fd);
  endtask

  // Cases are read by one loader process, which keeps the build small.
  task automatic load_case(input string name);
    load_name = name;
    load_posted++;
    wait (load_served == load_posted);
  endtask

  initial begin
    string directory;
    int    count_in;
    int    count_out;
    int    longest;
    int    fewest;
    int    most;
    forever begin
      wait (load_served != load_posted);
      case_name = load_name;
      directory = {case_root, "/", load_name, "/"};
      case_in_user.delete();
      case_in_last.delete();
      case_in_data.delete();
      case_exp_user.delete();
      case_exp_last.delete();
      case_exp_data.delete();
      case_job_subband.delete();
      case_job_user.delete();
      case_job_sweeps.delete();
      case_job_sat.delete();
      case_job_model.delete();

      read_beats({directory, "input.hex"}, 1'b0, count_in);
      read_beats({directory, "expected.hex"}, 1'b1, count_out);
      read_settings({directory, "settings.txt"});
      read_jobs({directory, "jobs.txt"});

      // the files must agree with each other
      if (count_out != 32 * case_job_sat.size() || case_job_sat.size() % 4 != 0) begin
        fatal($sformatf("case %s: %0d expected beats for %0d jobs", case_name, count_out, case_job_sat.size()));
      end
      longest = 0;
      fewest = 7;
      most = 0;
      foreach (case_job_model[j]) begin
        if (case_exp_user[32 * j][13:4] != 10'(case_job_subband[j]) ||
            case_exp_user[32 * j][3:2] != 2'(case_job_user[j])) begin
          fatal($sformatf("case %s: job %0d of jobs.txt does not match expected.hex", case_name, j));
        end
        longest = case_job_model[j] > longest ? case_job_model[j] : longest;
        fewest = case_job_sweeps[j] < fewest ? case_job_sweeps[j] : fewest;
        most = case_job_sweeps[j] > most ? case_job_sweeps[j] : most;
      end
      $display("CASE %s: %0d input beats, %0d jobs of %0d to %0d sweeps (model up to %0d cycles), EPS %04h, %s %0d",
               case_name, count_in, case_job_sat.size(), fewest, most, longest, case_eps[15:0],
               "MAX_SWEEPS written", case_max_written);
      load_served = load_posted;
    end
  end

  // Queue the loaded case, or only its first subbands when it is all good.
  function automatic void queue_case(input int subbands);
    int good_count;
    int beats_in;
    int jobs;
    good_count = case_job_sat.size() / 4;
    beats_in = case_in_user.size();
    jobs = case_job_sat.size();
    if (subbands > 0 && subbands < good_count) begin
      if (beats_in != 128 * good_count) begin
        fatal($sformatf("case %s holds malformed beats and cannot be cut", case_name));
        return;
      end
      beats_in = 128 * subbands;
      jobs = 4 * subbands;
      good_count = subbands;
    end
    for (int i = 0; i < beats_in; i++) begin
      send_user.push_back(case_in_user[i]);
      send_last.push_back(case_in_last[i]);
      send_data.push_back(case_in_data[i]);
      send_pause.push_back(0);
      send_fill.push_back(fill_queued);
    end
    for (int i = 0; i < 32 * jobs; i++) begin
      exp_user.push_back(case_exp_user[i]);
      exp_last.push_back(case_exp_last[i]);
      exp_data.push_back(case_exp_data[i]);
    end
    for (int j = 0; j < jobs; j++) begin
      exp_sat.push_back(case_job_sat[j]);
      exp_limit.push_back(int'(stored_sweeps(case_max_written)));
    end
    expected_good += good_count;
    $display("QUEUE %s: %0d beats, %0d good subbands at cycle %0d", case_name, beats_in, good_count, core_cycle);
  endfunction

  // ==========================================================================
  // Channel input
  // ==========================================================================

  function automatic bit opens_subband(input logic [13:0] user);
    if (!feed_open) begin
      return 1'b1;
    end
    return user[3:0] == 4'd0 && (feed_prev_row != 4'd0 || user[13:4] != feed_subband);
  endfunction

  function automatic void drop_subband();
    cnt_dropped++;
    err_flag = 1'b1;
    err_number = feed_subband;
    feed_open = 1'b0;
    $display("DROP subband %0d at cycle %0d", feed_subband, core_cycle);
  endfunction

  function automatic void accept_subband();
    good_subband.push_back(feed_subband);
    good_load.push_back(core_cycle);
    for (int i = 0; i < 128; i++) begin
      good_channel.push_back(feed_beats[i]);
    end
    cnt_subbands++;
    feed_open = 1'b0;
  endfunction

  // Tag check of the interface specification, on every accepted beat.
  function automatic void note_channel_beat(input logic [13:0] user, input logic last, input logic [127:0] data);
    logic [9:0] subband;
    logic [3:0] row;
    bit         opening;
    subband = user[13:4];
    row = user[3:0];
    opening = opens_subband(user);
    if (feed_open && opening) begin
      drop_subband();
    end
    if (opening) begin
      feed_open = 1'b1;
      feed_subband = subband;
      feed_index = 0;
      feed_bad = 1'b0;
    end
    if (int'(row) != feed_index / 8 || subband != feed_subband || last != (feed_index == 127)) begin
      feed_bad = 1'b1;
    end
    feed_beats[feed_index] = data;
    feed_prev_row = row;
    if (last || feed_index == 127) begin
      if (feed_bad) begin
        drop_subband();
      end else begin
        accept_subband();
      end
    end else begin
      feed_index++;
    end
  endfunction

  // Idle cycles that the feeder could have taken, by what the port showed
  // and whether a subband was open, counted only where the port differs from
  // the last beat taken.
  function automatic void note_idle_cycle();
    bit same;
    same = s_axis_chan_tuser === taken_user && s_axis_chan_tlast === taken_last &&
           s_axis_chan_tdata === taken_data;
    if (fill_shown != FILL_HOLD && !same) begin
      idle_shown[fill_shown][feed_open]++;
    end
  endfunction

  // The next-beat fill holds the port once nothing is queued. Random words
  // are drawn one statement each, because simulators call the functions of
  // one concatenation in different orders.
  function automatic void show_idle();
    logic [31:0]  value;
    logic [127:0] word;
    fill_shown = fill_now;
    case (fill_now)
      FILL_ZERO: begin
        s_axis_chan_tuser <= '0;
        s_axis_chan_tlast <= 1'b0;
        s_axis_chan_tdata <= '0;
      end
      FILL_RANDOM: begin
        value = next_random(idle_random);
        for (int k = 0; k < 4; k++) begin
          word[32 * k +: 32] = next_random(idle_random);
        end
        s_axis_chan_tuser <= value[13:0];
        s_axis_chan_tlast <= value[31];
        s_axis_chan_tdata <= word;
      end
      FILL_NEXT: begin
        if (send_user.size() > 0) begin
          s_axis_chan_tuser <= send_user[0];
          s_axis_chan_tlast <= send_last[0];
          s_axis_chan_tdata <= send_data[0];
        end else begin
          fill_shown = FILL_HOLD;
        end
      end
    endcase
  endfunction

  // A domain's logic enters reset on the third edge after its reset pin
  // falls. Transfers up to that edge belong to the traffic in flight, so the
  // ports are checked from the next edge on.
  function automatic bit core_logic_in_reset();
    return core_low_edges > RESET_ENTRY && power_on_done;
  endfunction

  function automatic void input_edge();
    bit in_reset;
    bit open_before;
    int pause;
    in_reset = !core_rst_n;
    open_before = feed_open;

    if (core_logic_in_reset() && s_axis_chan_tready !== 1'b0) begin
      report_error($sformatf("s_axis_chan_tready is %b during core reset (cycle %0d)", s_axis_chan_tready, core_cycle));
    end

    if (!in_reset) begin
      if (s_axis_chan_tvalid && s_axis_chan_tready === 1'b1) begin
        note_channel_beat(s_axis_chan_tuser, s_axis_chan_tlast, s_axis_chan_tdata);
        accepted_beats++;
        taken_user = s_axis_chan_tuser;
        taken_last = s_axis_chan_tlast;
        taken_data = s_axis_chan_tdata;
        pause = 0;
        if (send_user.size() > 0) begin
          send_user.pop_front();
          send_last.pop_front();
          send_data.pop_front();
          pause = send_pause.pop_front();
          fill_now = send_fill.pop_front();
        end
        chan_offered = 1'b0;
        if (random_below(in_random, 100) < gap_percent) begin
          chan_gap = random_range(in_random, 1, gap_max);
        end
        if (pause > 0) begin
          chan_gap = pause;
        end
      end else if (!s_axis_chan_tvalid && s_axis_chan_tready === 1'b1) begin
        note_idle_cycle();
      end else if (s_axis_chan_tvalid && !core_low_before) begin
        if (s_axis_chan_tready !== 1'b0) begin
          report_error($sformatf("s_axis_chan_tready is %b (cycle %0d)", s_axis_chan_tready, core_cycle));
        end else if (feed_open && !opens_subband(s_axis_chan_tuser)) begin
          report_error($sformatf("s_axis_chan_tready is 0 inside subband %0d before beat %0d (cycle %0d)",
                                 feed_subband, feed_index + 1, core_cycle));
        end
      end
      if (s_axis_chan_tready === 1'b1 && enable_known_zero && !open_before && !core_low_before) begin
        report_error($sformatf("s_axis_chan_tready is 1 between subbands with CTRL.ENABLE 0 (cycle %0d)",
                               core_cycle));
      end
    end

    // next beat
    if (!chan_offered && send_user.size() > 0 && !chan_hold) begin
      if (chan_gap > 0) begin
        chan_gap--;
      end else begin
        chan_offered = 1'b1;
      end
    end
    if (chan_offered) begin
      s_axis_chan_tuser <= send_user[0];
      s_axis_chan_tlast <= send_last[0];
      s_axis_chan_tdata <= send_data[0];
    end else begin
      show_idle();
    end
    s_axis_chan_tvalid <= chan_offered;
  endfunction

  // ==========================================================================
  // Weight output
  // ==========================================================================

  function automatic real element_re(input logic [127:0] word, input int element);
    return $itor($signed(word[32 * element +: 16])) / 32768.0;
  endfunction

  function automatic real element_im(input logic [127:0] word, input int element);
    return $itor($signed(word[32 * element + 16 +: 16])) / 32768.0;
  endfunction

  // Unit norm, nulling of the other users' rows and orthogonality of the
  // columns, in real arithmetic. The loops run over queues, so that the
  // simulator does not unroll them.
  function automatic void check_job(input int subband_index, input int user, input int limit);
    real          w_re [$];
    real          w_im [$];
    real          kept_re [$];
    real          kept_im [$];
    int           kept_layers [$];
    int           layers [$];
    int           rows [$];
    logic [127:0] word;
    real          norm2;
    real          row2;
    real          p_re;
    real          p_im;
    real          h_re;
    real          h_im;
    real          depth;
    real          norm_error;
    bit           all_zero;
    int           base;
    real          dot_re;
    real          dot_im;
    real          ortho;
    real          job_ortho;
    int           worst_pair [2];

    base = 128 * subband_index;
    layers = '{0, 1, 2, 3};
    for (int row = 0; row < 16; row++) begin
      if (row / 4 != user) begin
        rows.push_back(row);
      end
    end

    foreach (layers[l]) begin
      w_re.delete();
      w_im.delete();
      all_zero = 1'b1;
      for (int j = 0; j < 32; j++) begin
        word = job_beats[8 * l + j / 4];
        w_re.push_back(element_re(word, j % 4));
        w_im.push_back(element_im(word, j % 4));
        if (word[32 * (j % 4) +: 32] != 32'd0) begin
          all_zero = 1'b0;
        end
      end
      if (all_zero) begin
        zero_columns++;
        continue;
      end

      foreach (w_re[j]) begin
        kept_re.push_back(w_re[j]);
        kept_im.push_back(w_im[j]);
      end
      kept_layers.push_back(l);

      // unit norm
      norm2 = 0.0;
      foreach (w_re[j]) begin
        norm2 += w_re[j] * w_re[j] + w_im[j] * w_im[j];
      end
      norm_error = $sqrt(norm2) - 1.0;
      if (norm_error < 0.0) begin
        norm_error = -norm_error;
      end
      if (norm_error > worst_norm_error) begin
        worst_norm_error = norm_error;
      end
      if (norm_error > NORM_TOLERANCE) begin
        report_error($sformatf("subband %0d user %0d layer %0d: column norm %0.6f",
                               good_subband[subband_index], user, l, $sqrt(norm2)));
      end

      // nulling, relative to the row norm
      foreach (rows[r]) begin
        row2 = 0.0;
        p_re = 0.0;
        p_im = 0.0;
        foreach (w_re[j]) begin
          word = good_channel[base + 8 * rows[r] + j / 4];
          h_re = element_re(word, j % 4);
          h_im = element_im(word, j % 4);
          row2 += h_re * h_re + h_im * h_im;
          p_re += h_re * w_re[j] - h_im * w_im[j];
          p_im += h_re * w_im[j] + h_im * w_re[j];
        end
        if (row2 == 0.0) begin
          continue;
        end
        if (p_re == 0.0 && p_im == 0.0) begin
          depth = -400.0;
        end else begin
          depth = 10.0 * $log10((p_re * p_re + p_im * p_im) / row2);
        end
        if (depth > worst_null_db) begin
          worst_null_db = depth;
        end
        if (depth > NULL_LIMIT_DB) begin
          report_error($sformatf("subband %0d user %0d layer %0d: row %0d nulled only to %0.1f dB",
                                 good_subband[subband_index], user, l, rows[r], depth));
        end
      end
    end
    jobs_checked++;

    // Orthogonality of the nonzero columns, one error a job. A sweep limit
    // below six can end the Jacobi phase before the columns are orthogonal,
    // so such jobs are not held to the bound.
    if (limit < FULL_SWEEPS) begin
      return;
    end
    job_ortho = 0.0;
    foreach (kept_layers[a]) begin
      for (int b = a + 1; b < kept_layers.size(); b++) begin
        dot_re = 0.0;
        dot_im = 0.0;
        for (int j = 0; j < 32; j++) begin
          dot_re += kept_re[32 * a + j] * kept_re[32 * b + j] + kept_im[32 * a + j] * kept_im[32 * b + j];
          dot_im += kept_re[32 * a + j] * kept_im[32 * b + j] - kept_im[32 * a + j] * kept_re[32 * b + j];
        end
        ortho = $sqrt(dot_re * dot_re + dot_im * dot_im);
        if (ortho > job_ortho) begin
          job_ortho = ortho;
          worst_pair = '{kept_layers[a], kept_layers[b]};
        end
      end
    end
    ortho_jobs++;
    if (job_ortho > worst_ortho) begin
      worst_ortho = job_ortho;
    end
    if (job_ortho > ORTHO_LIMIT) begin
      report_error($sformatf("subband %0d user %0d: layers %0d and %0d have |w^H w| = %0.2e, above %0.1e",
                             good_subband[subband_index], user, worst_pair[0], worst_pair[1], job_ortho,
                             ORTHO_LIMIT));
    end
  endfunction

  // A job runs from the later of its channel load and the completion of the
  // previous job on its tile, which is the same user two subbands earlier.
  function automatic void note_job_complete(input int subband_index);
    longint start;
    longint cycles;
    job_complete.push_back(core_cycle);
    start = good_load[subband_index];
    if (subband_index >= 2 && job_complete[out_job_index - 8] > start) begin
      start = job_complete[out_job_index - 8];
    end
    cycles = core_cycle - start;
    if (cycles > max_job_cycles) begin
      max_job_cycles = cycles;
    end
    if (subband_index >= 2) begin
      second_job_seen = 1'b1;
    end
  endfunction

  function automatic void receive_beat(input logic [13:0] user, input logic last, input logic [127:0] data);
    int          subband_index;
    int          owner;
    int          beat;
    logic [13:0] tag;

    out_beats_total++;
    if (exp_data.size() == 0) begin
      report_error($sformatf("extra weight beat: tuser %04h tlast %0d tdata %032h (cycle %0d)",
                             user, last, data, core_cycle));
      return;
    end
    subband_index = out_job_index / 4;
    owner = out_job_index % 4;
    beat = out_beat_in_job;
    if (user !== exp_user[0] || last !== exp_last[0] || data !== exp_data[0]) begin
      report_error($sformatf("weight beat %0d (job %0d beat %0d): expected %04h %0d %032h, got %04h %0d %032h",
                             out_beats_total - 1, out_job_index, beat,
                             exp_user[0], exp_last[0], exp_data[0], user, last, data));
    end
    exp_user.pop_front();
    exp_last.pop_front();
    exp_data.pop_front();

    if (subband_index >= good_subband.size()) begin
      report_error($sformatf("weights for job %0d, but only %0d subbands were accepted whole",
                             out_job_index, good_subband.size()));
      return;
    end
    tag = {good_subband[subband_index], 2'(owner), 2'(beat / 8)};
    if (user !== tag || last !== (beat == 31)) begin
      report_error($sformatf("weight beat tag %04h tlast %0d, accepted subband order gives %04h",
                             user, last, tag));
    end

    job_beats[beat] = data;
    if (beat == 0) begin
      note_job_complete(subband_index);
    end
    out_beat_in_job++;
    if (out_beat_in_job == 32) begin
      check_job(subband_index, owner, exp_limit.pop_front());
      cnt_jobs++;
      cnt_sat += exp_sat.pop_front();
      out_job_index++;
      out_beat_in_job = 0;
      if (owner == 3) begin
        subband_done.push_back(core_cycle);
      end
    end
  endfunction

  function automatic void output_edge();
    bit in_reset;
    bit ready;
    int choice;
    in_reset = !core_rst_n;

    if (in_reset) begin
      if (core_logic_in_reset() && m_axis_wgt_tvalid !== 1'b0) begin
        report_error($sformatf("m_axis_wgt_tvalid is %b during core reset (cycle %0d)", m_axis_wgt_tvalid, core_cycle));
      end
      out_hold_pending = 1'b0;
    end else begin
      if (m_axis_wgt_tvalid !== 1'b0 && m_axis_wgt_tvalid !== 1'b1 && !core_low_before) begin
        report_error($sformatf("m_axis_wgt_tvalid is %b (cycle %0d)", m_axis_wgt_tvalid, core_cycle));
      end
      if (out_hold_pending) begin
        if (m_axis_wgt_tvalid !== 1'b1) begin
          report_error($sformatf("m_axis_wgt_tvalid fell before tready (cycle %0d)", core_cycle));
        end else if (m_axis_wgt_tdata !== held_data || m_axis_wgt_tuser !== held_user ||
                     m_axis_wgt_tlast !== held_last) begin
          report_error($sformatf("weight beat changed while waiting for tready (cycle %0d)", core_cycle));
        end
      end
      if (m_axis_wgt_tvalid === 1'b1 && m_axis_wgt_tready) begin
        receive_beat(m_axis_wgt_tuser, m_axis_wgt_tlast, m_axis_wgt_tdata);
      end
      out_hold_pending = m_axis_wgt_tvalid === 1'b1 && !m_axis_wgt_tready;
      held_data = m_axis_wgt_tdata;
      held_user = m_axis_wgt_tuser;
      held_last = m_axis_wgt_tlast;
    end

    // next tready
    if (ready_vary) begin
      if (ready_phase == 0) begin
        choice = random_below(out_random, 5);
        case (choice)
          0:       ready_percent = 10;
          1:       ready_percent = 40;
          2:       ready_percent = 70;
          3:       ready_percent = 95;
          default: ready_percent = 100;
        endcase
        ready_phase = random_range(out_random, 20, 300);
      end else begin
        ready_phase--;
      end
    end
    ready = random_below(out_random, 100) < ready_percent;
    if (out_stall) begin
      ready = 1'b0;
    end
    m_axis_wgt_tready <= ready;
  endfunction

  // ==========================================================================
  // Clock edges
  // ==========================================================================

  always @(posedge core_clk) begin
    core_cycle++;
    if (core_rst_n) begin
      core_low_edges = 0;
    end else begin
      core_low_edges++;
    end
    input_edge();
    output_edge();
    core_low_before = !core_rst_n;

    // watchdog
    if (accepted_beats + out_beats_total != progress_count || (send_user.size() == 0 && exp_data.size() == 0)) begin
      progress_count = accepted_beats + out_beats_total;
      progress_cycle = core_cycle;
    end
    if (core_cycle - progress_cycle > longint'(STALL_LIMIT)) begin
      fatal($sformatf("no beat moved for %0d cycles: %0d beats unsent, %0d weight beats missing (job %0d beat %0d)",
                      STALL_LIMIT, send_user.size(), exp_data.size(), out_job_index, out_beat_in_job));
    end
    if (core_cycle > RUN_LIMIT) begin
      fatal($sformatf("run longer than %0d core cycles", RUN_LIMIT));
    end
  end

  always @(posedge cfg_clk) begin
    if (cfg_rst_n) begin
      cfg_low_edges = 0;
    end else begin
      cfg_low_edges++;
    end
    if (cfg_low_edges > RESET_ENTRY && power_on_done && csr_ack !== 1'b0) begin
      report_error($sformatf("csr_ack is %b while the register port is in reset", csr_ack));
    end
    if (cfg_rst_n && !cfg_low_before) begin
      if (csr_ack !== 1'b0 && csr_ack !== 1'b1) begin
        report_error($sformatf("csr_ack is %b", csr_ack));
      end
      if (csr_ack === 1'b1 && !ack_before && !csr_req) begin
        report_error("csr_ack rose without a request");
      end
      if (csr_ack === 1'b1 && !ack_before && !core_rst_n &&
          csr_raise_time > core_assert_time + core_period * $itor(RESET_ENTRY)) begin
        report_error("csr_ack rose during core reset for a request raised after the reset");
      end
    end
    ack_before = csr_ack === 1'b1;
    cfg_low_before = !cfg_rst_n;
  end

  // ==========================================================================
  // Register port
  // ==========================================================================

  function automatic bit ctrl_address(input logic [11:0] address);
    return address[11:2] == REG_CTRL[11:2];
  endfunction

  // One four-phase access at a time, made by the agent below. The agent
  // drives a quarter period after the cfg_clk edge, or with now set in the
  // posting time step. A cfg reset aborts the access.
  task automatic csr_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit done, input bit now);
    post_write = write;
    post_address = address;
    post_wdata = wdata;
    post_now = now;
    csr_posted++;
    wait (csr_served == csr_posted);
    rdata = served_rdata;
    done = served_done;
  endtask

  initial begin
    int      waited;
    realtime free_time;
    free_time = -1.0;
    forever begin
      wait (csr_served != csr_posted);
      served_done = 1'b0;
      served_rdata = '0;
      csr_raised = 1'b0;

      // A request posted at the edge that saw the last csr_ack fall goes out
      // a quarter period after that edge, without waiting a further cycle.
      if (!post_now) begin
        if ($realtime != free_time || !cfg_rst_n) begin
          @(posedge cfg_clk);
          while (!cfg_rst_n) begin
            @(posedge cfg_clk);
          end
        end
        #(CFG_PERIOD * 0.25);
      end
      csr_abort = 1'b0;

      // request
      if (post_write && ctrl_address(post_address) && post_wdata[0]) begin
        enable_known_zero = 1'b0;
        enable_pending = 1'b1;
      end
      csr_we = post_write;
      csr_addr = post_address;
      csr_wdata = post_wdata;
      csr_req = 1'b1;
      csr_raised = 1'b1;
      csr_raise_cycle = core_cycle;
      csr_raise_time = $realtime;

      // acknowledge
      waited = 0;
      while (!csr_abort && csr_ack !== 1'b1 && waited <= CSR_TIMEOUT) begin
        @(posedge cfg_clk);
        if (core_rst_n) begin
          waited++;
        end
      end
      if (waited > CSR_TIMEOUT) begin
        fatal($sformatf("no csr_ack for the access to %03h", post_address));
      end
      if (csr_abort || waited > CSR_TIMEOUT) begin
        enable_pending = 1'b0;
        csr_served = csr_posted;
        continue;
      end
      served_rdata = csr_rdata;
      #(CFG_PERIOD * 0.25);
      csr_req = 1'b0;
      enable_pending = 1'b0;
      if (post_write && ctrl_address(post_address)) begin
        reg_enable = post_wdata[0];
        if (!post_wdata[0]) begin
          enable_known_zero = 1'b1;
        end
      end

      // release
      waited = 0;
      while (!csr_abort && csr_ack !== 1'b0 && waited <= CSR_TIMEOUT) begin
        @(posedge cfg_clk);
        waited++;
      end
      if (waited > CSR_TIMEOUT) begin
        fatal($sformatf("csr_ack held after the request to %03h fell", post_address));
      end
      csr_end_cycle = core_cycle;
      free_time = $realtime;
      served_done = 1'b1;
      csr_served = csr_posted;
    end
  end

  // --------------------------------------------------------------------------
  // Register steps
  // --------------------------------------------------------------------------

  function automatic void step_put(input bit write, input logic [11:0] address, input logic [31:0] data,
                                   input logic [31:0] mask, input string label);
    step_write.push_back(write);
    step_address.push_back(address);
    step_data.push_back(data);
    step_mask.push_back(mask);
    step_label.push_back(label);
  endfunction

  function automatic void put_write(input logic [11:0] address, input logic [31:0] data);
    step_put(1'b1, address, data, '0, "");
  endfunction

  function automatic void put_expect(input logic [11:0] address, input logic [31:0] value, input string label);
    step_put(1'b0, address, value, ALL_BITS, label);
  endfunction

  function automatic void put_expect_bits(input logic [11:0] address, input logic [31:0] value,
                                          input logic [31:0] mask, input string label);
    step_put(1'b0, address, value, mask, label);
  endfunction

  // Run the queued steps. With now set, the first request is raised at once.
  task automatic run_steps(input bit now = 1'b0);
    logic [31:0] rdata;
    bit          done;
    int          index;
    index = 0;
    while (index < step_address.size()) begin
      csr_access(step_write[index], step_address[index], step_data[index], rdata, done, now && index == 0);
      if (!done) begin
        report_error($sformatf("access to %03h was not completed", step_address[index]));
      end else if (!step_write[index] && (rdata & step_mask[index]) !== step_data[index]) begin
        report_error($sformatf("%s (%03h) reads %08h, expected %08h under mask %08h",
                               step_label[index], step_address[index], rdata, step_data[index], step_mask[index]));
      end
      index++;
    end
    step_write.delete();
    step_address.delete();
    step_data.delete();
    step_mask.delete();
    step_label.delete();
  endtask

  function automatic logic [31:0] stored_sweeps(input int written);
    if (written[2:0] == 3'd0) begin
      return 32'd1;
    end
    if (written[2:0] == 3'd7) begin
      return 32'd6;
    end
    return {29'd0, written[2:0]};
  endfunction

  function automatic logic [31:0] err_value();
    return {err_flag, 21'd0, err_number};
  endfunction

  function automatic void put_settings(input logic [31:0] eps, input int max_written);
    put_write(REG_EPS, eps);
    put_write(REG_MAX_SWEEPS, max_written);
    reg_eps = {16'd0, eps[15:0]};
    reg_max = stored_sweeps(max_written);
    put_expect(REG_EPS, reg_eps, "EPS");
    put_expect(REG_MAX_SWEEPS, reg_max, "MAX_SWEEPS");
  endfunction

  function automatic void put_reads(input logic [11:0] addresses [$], input logic [31:0] values [$],
                                    input string names [$], input string when);
    foreach (addresses[i]) begin
      put_expect(addresses[i], values[i], {names[i], " ", when});
    end
  endfunction

  function automatic void put_counters(input string when);
    $display("COUNTERS %s: subbands %0d jobs %0d dropped %0d sat %0d err %08h",
             when, cnt_subbands, cnt_jobs, cnt_dropped, cnt_sat, err_value());
    put_reads('{REG_SUBBANDS, REG_JOBS, REG_ERR_SUBBAND, REG_DROPPED, REG_SAT_JOBS},
              '{cnt_subbands, cnt_jobs, err_value(), cnt_dropped, cnt_sat},
              '{"SUBBANDS", "JOBS", "ERR_SUBBAND", "DROPPED", "SAT_JOBS"}, when);
  endfunction

  function automatic void put_all_registers(input string when);
    put_reads('{REG_ID, REG_CTRL, REG_STATUS, REG_EPS, REG_MAX_SWEEPS},
              '{ID_VALUE, {31'd0, reg_enable}, STATUS_IDLE, reg_eps, reg_max},
              '{"ID", "CTRL", "STATUS", "EPS", "MAX_SWEEPS"}, when);
    put_counters(when);
  endfunction

  function automatic void put_read_only_writes(input logic [31:0] value);
    logic [11:0] read_only [$];
    read_only = '{REG_ID, REG_STATUS, REG_SUBBANDS, REG_JOBS, REG_ERR_SUBBAND, REG_DROPPED, REG_SAT_JOBS};
    foreach (read_only[i]) begin
      put_write(read_only[i], value);
    end
  endfunction

  function automatic void put_unmapped(input bit write);
    logic [11:0] unmapped [$];
    unmapped = '{12'h028, 12'h02C, 12'h030, 12'h03C, 12'h040, 12'h07C, 12'h100, 12'h400, 12'h800, 12'hFFC};
    foreach (unmapped[i]) begin
      if (write) begin
        put_write(unmapped[i], ALL_BITS);
      end else begin
        put_expect(unmapped[i], 32'd0, "unmapped address");
      end
    end
  endfunction

  // ==========================================================================
  // Resets
  // ==========================================================================

  // The sequence moves on the falling core_clk edge, so that its changes
  // never race the bench's own edge process. That edge is simulated anyway,
  // where a delay after the rising edge would add a time step every cycle.
  task automatic core_cycles(input int count);
    repeat (count) @(posedge core_clk);
    @(negedge core_clk);
  endtask

  task automatic off_cfg_edge();
    @(posedge cfg_clk);
    #(CFG_PERIOD * 0.3);
  endtask

  // Everything in flight is lost in a core reset.
  function automatic void flush_core_side();
    send_user.delete();
    send_last.delete();
    send_data.delete();
    send_pause.delete();
    send_fill.delete();
    chan_offered = 1'b0;
    chan_gap = 0;
    exp_user.delete();
    exp_last.delete();
    exp_data.delete();
    exp_sat.delete();
    exp_limit.delete();
    feed_open = 1'b0;
    good_subband.delete();
    good_load.delete();
    good_channel.delete();
    job_complete.delete();
    subband_done.delete();
    expected_good = 0;
    out_job_index = 0;
    out_beat_in_job = 0;
    cnt_subbands = 0;
    cnt_jobs = 0;
    cnt_dropped = 0;
    cnt_sat = 0;
    err_flag = 1'b0;
    err_number = '0;
    reg_enable = 1'b0;
    reg_eps = EPS_RESET;
    reg_max = MAX_RESET;
    enable_known_zero = !enable_pending;
  endfunction

  // Resets are asserted at once, for exactly the given number of periods.
  task automatic core_reset_pulse(input int cycles);
    core_rst_n = 1'b0;
    core_assert_time = $realtime;
    flush_core_side();
    $display("RESET core at cycle %0d for %0d cycles", core_cycle, cycles);
    #(core_period * $itor(cycles));
    core_rst_n = 1'b1;
  endtask

  // The requester shares the register port reset, so its request falls too.
  task automatic cfg_reset_pulse(input int cycles);
    cfg_rst_n = 1'b0;
    csr_abort = 1'b1;
    csr_req = 1'b0;
    if (enable_pending) begin
      enable_known_zero = 1'b0;
    end
    $display("RESET cfg at cycle %0d for %0d cfg cycles", core_cycle, cycles);
    #(CFG_PERIOD * $itor(cycles));
    cfg_rst_n = 1'b1;
  endtask

  task automatic power_on();
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    fork
      begin
        core_cycles(CORE_RESET_MIN + 8);
        core_rst_n = 1'b1;
        $asserton;
      end
      begin
        repeat (CFG_RESET_MIN + 2) @(posedge cfg_clk);
        #(CFG_PERIOD * 0.3);
        cfg_rst_n = 1'b1;
      end
    join
    power_on_done = 1'b1;
    core_cycles(4);
  endtask

  // ==========================================================================
  // Traffic
  // ==========================================================================

  task automatic wait_drain();
    while ((send_user.size() > 0 || chan_offered || exp_data.size() > 0) && !stop_run) begin
      core_cycles(1);
    end

    // an extra beat would show in this window
    core_cycles(100);
    if (good_subband.size() != expected_good) begin
      report_error($sformatf("%0d subbands accepted whole, the vectors give %0d", good_subband.size(), expected_good));
    end
  endtask

  function automatic bit settings_differ();
    return case_eps[15:0] != reg_eps[15:0] || stored_sweeps(case_max_written) != reg_max;
  endfunction

  // Settings are sampled at each job start, so they change only when idle.
  task automatic start_case(input string name, input int subbands = 0);
    load_case(name);
    if (settings_differ()) begin
      wait_drain();
      put_settings(case_eps, case_max_written);
    end
    if (!reg_enable) begin
      put_write(REG_CTRL, 32'd1);
    end
    run_steps();
    queue_case(subbands);
  endtask

  task automatic check_counters(input string when);
    put_counters(when);
    run_steps();
  endtask

  task automatic wait_sent();
    while ((send_user.size() > 0 || chan_offered) && !stop_run) begin
      core_cycles(1);
    end
    core_cycles(8);
  endtask

  task automatic wait_accepted(input longint count);
    while (accepted_beats < count && !stop_run) begin
      core_cycles(1);
    end
  endtask

  task automatic wait_output(input longint count);
    while (out_beats_total < count && !stop_run) begin
      core_cycles(1);
    end
  endtask

  // Rate between completions of subbands of one group, so that whole tile
  // periods are measured and the pipeline fill is left out.
  function automatic void check_rate();
    int     last;
    longint span;
    real    per_two;
    if (subband_done.size() < 4) begin
      report_error($sformatf("rate needs four subbands, %0d completed", subband_done.size()));
      return;
    end
    for (int group = 0; group < 2; group++) begin
      last = subband_done.size() - 1;
      if ((last % 2) != group) begin
        last--;
      end
      span = subband_done[last] - subband_done[group];
      per_two = 2.0 * $itor(span) / $itor(last - group);
      $display("RATE group %0d: subbands %0d to %0d in %0d cycles, %0.0f cycles per two subbands",
               group, group, last, span, per_two);
      if (per_two > $itor(JOB_TARGET)) begin
        report_error($sformatf("output rate %0.0f cycles per two subbands, above %0d", per_two, JOB_TARGET));
      end
    end
  endfunction

  // ==========================================================================
  // Runs
  // ==========================================================================

  task automatic run_list(input string names [$]);
    foreach (names[i]) begin
      start_case(names[i]);
    end
    wait_drain();
    check_counters("end");
  endtask

  // The cases follow each other without a gap. Drops and the error number
  // are final once a case has been sent, while its jobs still run.
  task automatic run_malformed();
    string names [$];
    names = '{"malformed_no_tlast", "malformed_early_tlast", "malformed_restart", "malformed_repeat"};
    foreach (names[i]) begin
      start_case(names[i]);
      wait_sent();
      put_reads('{REG_SUBBANDS, REG_ERR_SUBBAND, REG_DROPPED}, '{cnt_subbands, err_value(), cnt_dropped},
                '{"SUBBANDS", "ERR_SUBBAND", "DROPPED"}, {"after ", names[i]});
      run_steps();
    end
    wait_drain();
    check_counters("end");
  endtask

  // --------------------------------------------------------------------------
  // Idle cycles on the channel port
  // --------------------------------------------------------------------------

  // beat counted from the first beat of the case just queued
  function automatic void pause_after(input int beat, input int cycles);
    send_pause[send_pause.size() - case_in_user.size() + beat] = cycles;
  endfunction

  // Stretches of random and next-beat values over the queued beats. Each
  // subband end with a beat behind it gets a pause that outlasts the few
  // cycles of low tready after a last beat, the two fills taking turns.
  function automatic void lay_stretches();
    int fill;
    int left;
    int ends;
    fill = FILL_NEXT;
    left = 0;
    ends = 0;
    foreach (send_fill[i]) begin
      if (left == 0) begin
        fill = fill == FILL_NEXT ? FILL_RANDOM : FILL_NEXT;
        left = random_range(idle_random, 12, 80);
      end
      left--;
      send_fill[i] = fill;
      if (send_last[i] && i + 1 < send_fill.size()) begin
        send_fill[i] = ends % 2 == 0 ? FILL_NEXT : FILL_RANDOM;
        send_pause[i] = random_range(idle_random, 8, 16);
        ends++;
      end
    end
  endfunction

  function automatic void clear_idle_shown();
    for (int fill = 0; fill < 4; fill++) begin
      idle_shown[fill] = '{0, 0};
    end
  endfunction

  function automatic string fill_name(input int fill);
    case (fill)
      FILL_ZERO:   return "zeros";
      FILL_RANDOM: return "random values";
      FILL_NEXT:   return "the next beat";
      default:     return "the last beat";
    endcase
  endfunction

  function automatic void expect_idle(input int fill, input bit in_subband, input int minimum, input string when);
    if (idle_shown[fill][in_subband] < minimum) begin
      report_error($sformatf("%0d idle cycles with tready 1 %s showed %s %s, expected at least %0d",
                             idle_shown[fill][in_subband], in_subband ? "inside a subband" : "between subbands",
                             fill_name(fill), when, minimum));
    end
  endfunction

  function automatic void report_idle(input string when);
    $display("IDLE %s: inside/between subbands, zeros %0d/%0d, random values %0d/%0d, next beat %0d/%0d",
             when, idle_shown[FILL_ZERO][1], idle_shown[FILL_ZERO][0], idle_shown[FILL_RANDOM][1],
             idle_shown[FILL_RANDOM][0], idle_shown[FILL_NEXT][1], idle_shown[FILL_NEXT][0]);
  endfunction

  task automatic check_drops(input string when);
    put_reads('{REG_SUBBANDS, REG_ERR_SUBBAND, REG_DROPPED}, '{cnt_subbands, err_value(), cnt_dropped},
              '{"SUBBANDS", "ERR_SUBBAND", "DROPPED"}, when);
    run_steps();
  endtask

  // Subband 9 has one idle cycle of zeros after its beat 8. Subband 275
  // stops after beat 2, and three idle cycles show the first beat of 930
  // before it is sent, so only the subband number tells the restart.
  task automatic run_idle_values();
    // zeros inside a subband
    fill_queued = FILL_ZERO;
    start_case("idle_gap");
    pause_after(8, 1);
    wait_sent();
    check_drops("after idle_gap");

    // next tag after a truncated row 0
    fill_queued = FILL_NEXT;
    start_case("idle_restart");
    pause_after(2, 3);
    wait_sent();
    check_drops("after idle_restart");
    wait_drain();
    check_counters("after the set pauses");
    report_idle("set pauses");
    expect_idle(FILL_ZERO, 1'b1, 1, "in idle_gap");
    expect_idle(FILL_NEXT, 1'b1, 3, "in idle_restart");

    // random and next-beat stretches
    clear_idle_shown();
    gap_percent = 30;
    gap_max = 6;
    start_case("random");
    start_case("malformed_restart");
    lay_stretches();
    wait_sent();
    check_drops("after the stretches");
    wait_drain();
    check_counters("end");
    report_idle("stretches");
    expect_idle(FILL_RANDOM, 1'b1, SHOWN_INSIDE, "in the stretches");
    expect_idle(FILL_NEXT, 1'b1, SHOWN_INSIDE, "in the stretches");
    expect_idle(FILL_RANDOM, 1'b0, SHOWN_BETWEEN, "in the stretches");
    expect_idle(FILL_NEXT, 1'b0, SHOWN_BETWEEN, "in the stretches");
  endtask

  task automatic wait_group_busy(input int group);
    logic [31:0] rdata;
    bit          done;
    int          polls;
    polls = 0;
    rdata = '0;
    while (rdata[4 * group +: 4] != 4'hF && polls < 200 && !stop_run) begin
      csr_access(1'b0, REG_STATUS, '0, rdata, done, 1'b0);
      polls++;
    end
    if (polls >= 200) begin
      report_error($sformatf("tiles of group %0d never showed busy in STATUS", group));
    end
  endtask

  // Each case is one subband with its own settings. The settings of the next
  // case are written once the previous job shows busy, which also checks
  // that a running job keeps the values it sampled at its start.
  task automatic run_sweep_limits();
    string names [$];
    names = '{"eps0_limit1", "limit0", "limit7"};
    foreach (names[i]) begin
      load_case(names[i]);
      if (i > 0) begin
        wait_group_busy((i - 1) % 2);
      end
      put_settings(case_eps, case_max_written);
      if (!reg_enable) begin
        put_write(REG_CTRL, 32'd1);
      end
      run_steps();
      queue_case(0);
    end
    wait_drain();
    check_counters("end");
  endtask

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------

  task automatic check_status(input logic [31:0] mask, input logic [31:0] value, input string what);
    put_expect_bits(REG_STATUS, value, mask, {"STATUS ", what});
    run_steps();
  endtask

  task automatic run_registers();
    logic [11:0] addresses [$];
    logic [31:0] writes [$];
    logic [31:0] reads [$];

    // reset values and address decode
    put_all_registers("after reset");
    put_unmapped(1'b0);
    put_expect(12'h001, ID_VALUE, "ID at 001");
    put_expect(12'h002, ID_VALUE, "ID at 002");
    put_expect(12'h003, ID_VALUE, "ID at 003");

    // read/write registers and reserved bits, with two writes at unaligned
    // addresses that must land on the aligned register
    addresses = '{REG_CTRL, REG_CTRL, REG_EPS, REG_EPS, 12'h00F,
                  REG_MAX_SWEEPS, REG_MAX_SWEEPS, REG_MAX_SWEEPS, REG_MAX_SWEEPS, REG_MAX_SWEEPS,
                  REG_MAX_SWEEPS, REG_MAX_SWEEPS, REG_MAX_SWEEPS, REG_MAX_SWEEPS, REG_MAX_SWEEPS, 12'h012};
    writes    = '{32'hFFFF_FFFD, 32'h0000_0000, ALL_BITS, 32'h5A5A_A5A5, 32'h0000_1234,
                  32'd0, 32'd1, 32'd2, 32'd3, 32'd4,
                  32'd5, 32'd6, 32'd7, 32'hFFFF_FFF8, 32'hFFFF_FFFB, ALL_BITS};
    reads     = '{32'h0000_0001, 32'h0000_0000, 32'h0000_FFFF, 32'h0000_A5A5, 32'h0000_1234,
                  32'd1, 32'd1, 32'd2, 32'd3, 32'd4,
                  32'd5, 32'd6, 32'd6, 32'd1, 32'd3, 32'd6};
    foreach (addresses[i]) begin
      put_write(addresses[i], writes[i]);
      put_expect(addresses[i] & 12'hFFC, reads[i],
                 $sformatf("register %03h after writing %08h", addresses[i], writes[i]));
    end
    run_steps();
    reg_eps = 32'h0000_1234;
    reg_max = 32'd6;

    // writes to read-only and unmapped addresses are ignored
    put_read_only_writes(ALL_BITS);
    put_unmapped(1'b1);
    put_all_registers("after ignored writes");
    put_unmapped(1'b0);
    run_steps();

    // no beat is taken while ENABLE is 0
    load_case("malformed_no_tlast");
    put_settings(case_eps, case_max_written);
    run_steps();
    queue_case(0);
    core_cycles(300);
    if (accepted_beats != 0) begin
      report_error("channel beats accepted with CTRL.ENABLE 0");
    end

    // feeder inside a subband
    put_write(REG_CTRL, 32'd1);
    run_steps();
    wait_accepted(40);
    chan_hold = 1'b1;
    core_cycles(4);
    check_status(32'h0000_0700, 32'h0000_0100, "inside a subband");

    // a subband in progress is finished after ENABLE falls
    put_write(REG_CTRL, 32'd0);
    run_steps();
    chan_hold = 1'b0;
    wait_accepted(128);
    core_cycles(60);
    if (accepted_beats != 128) begin
      report_error($sformatf("%0d beats accepted, expected 128 after CTRL.ENABLE fell in the first subband",
                             accepted_beats));
    end
    check_status(32'h0000_0300, 32'h0000_0000, "between subbands");
    put_write(REG_CTRL, 32'd1);
    run_steps();

    // tiles of group 0 busy
    while (good_subband.size() == 0 && !stop_run) begin
      core_cycles(1);
    end
    core_cycles(600);
    check_status(32'h0000_040F, 32'h0000_000F, "while group 0 computes");

    // weight output inside a job
    wait_output(out_beats_total + 5);
    out_stall = 1'b1;
    core_cycles(2);
    check_status(32'h0000_0600, 32'h0000_0200, "inside a weight job");
    out_stall = 1'b0;

    // counters after traffic, and writes to them ignored
    wait_drain();
    put_all_registers("after traffic");
    put_read_only_writes(ALL_BITS);
    put_read_only_writes(32'd0);
    put_all_registers("after ignored writes to counters");
    run_steps();
    if (err_number == 10'd0 && !err_flag) begin
      report_error("no subband was dropped in the register traffic");
    end

    // CLEAR keeps ENABLE and the error number
    put_write(REG_CTRL, 32'h0000_0003);
    cnt_subbands = 0;
    cnt_jobs = 0;
    cnt_dropped = 0;
    cnt_sat = 0;
    err_flag = 1'b0;
    put_all_registers("after CLEAR");
    run_steps();

    // counting goes on after CLEAR
    // The case starts on tile group 0, so it must follow an even number of
    // good subbands. Its users then reach tiles 0 and 5. tiny_sine comes
    // next on group 0 with the same settings, and its user 0 reaches tile
    // 0, the tile that the tile's own sign-off mutates.
    start_case("split_users");
    start_case("tiny_sine");
    wait_drain();
    check_counters("after CLEAR and traffic");
  endtask

  // --------------------------------------------------------------------------
  // Reset over a register write
  // --------------------------------------------------------------------------

  // A reset at each core_clk offset of a write to EPS, from its request to
  // its release. The write must be made whole or not at all, and never to
  // CTRL or MAX_SWEEPS. The new value has bits 2:0 of 3 and bit 0 set, so a
  // write misdirected to either register shows. A core reset clears such a
  // write, so the core sweep reads both back each time, and the cfg sweep
  // once at its end.
  task automatic sweep_reset(input bit core_side);
    string       side;
    int          flight;
    int          made;
    logic [15:0] old_value;
    logic [15:0] new_value;
    logic [31:0] rdata;
    bit          done;

    // the second write gives the flight, away from the release of power-on
    side = "core";
    if (!core_side) begin
      side = "cfg";
      put_write(REG_CTRL, 32'd0);
      reg_max = 32'd2;
    end
    put_write(REG_MAX_SWEEPS, reg_max);
    put_write(REG_EPS, reg_eps);
    run_steps();
    flight = int'(csr_end_cycle - csr_raise_cycle);
    $display("FLIGHT a register write takes %0d core cycles from request to release", flight);

    made = 0;
    for (int offset = 0; offset <= flight + 2 && !stop_run; offset++) begin
      old_value = core_side ? EPS_RESET[15:0] : reg_eps[15:0];
      new_value = {~old_value[15:4], 4'h3};

      csr_raised = 1'b0;
      fork
        csr_access(1'b1, REG_EPS, {16'd0, new_value}, rdata, done, 1'b0);
        begin
          while (!csr_raised) begin
            core_cycles(1);
          end
          if (offset > 0) begin
            core_cycles(offset);
          end
          if (core_side) begin
            core_reset_pulse(CORE_RESET_MIN);
          end else begin
            cfg_reset_pulse(CFG_RESET_MIN);
          end
        end
      join

      // first read raised at once
      csr_access(1'b0, REG_EPS, '0, rdata, done, 1'b1);
      if (rdata[15:0] == new_value) begin
        made++;
      end
      if (!done || (rdata !== {16'd0, new_value} && rdata !== {16'd0, old_value})) begin
        report_error($sformatf("reset at offset %0d of a write of %04h over %04h: EPS reads %08h",
                               offset, new_value, old_value, rdata));
      end
      reg_eps = rdata;
      if (core_side) begin
        put_expect(REG_MAX_SWEEPS, reg_max, $sformatf("MAX_SWEEPS after reset at offset %0d", offset));
        put_expect(REG_CTRL, 32'd0, $sformatf("CTRL after reset at offset %0d", offset));
        run_steps();
      end
    end
    put_expect(REG_MAX_SWEEPS, reg_max, {"MAX_SWEEPS after the ", side, " sweep"});
    put_expect(REG_CTRL, 32'd0, {"CTRL after the ", side, " sweep"});
    run_steps();
    $display("SWEEP %s reset over %0d offsets: write made %0d times, not made %0d times",
             side, flight + 3, made, flight + 3 - made);
  endtask

  // --------------------------------------------------------------------------
  // Core reset alone
  // --------------------------------------------------------------------------

  task automatic run_core_reset();
    longint enabled_cycle;
    longint count;

    sweep_reset(1'b1);

    // settings that the reset must restore
    put_settings(32'h0000_1357, 3);
    run_steps();
    start_case("random", 2);

    // in mid-input, with the next case offered and a write waiting
    wait_accepted(60);
    fork
      core_reset_pulse(CORE_RESET_MIN + 9);
      begin
        #(core_period * 3.0);
        load_case("workload");
        queue_case(1);
        if (settings_differ()) begin
          put_settings(case_eps, case_max_written);
        end
        put_write(REG_CTRL, 32'd1);
        run_steps();
        enabled_cycle = core_cycle;
      end
    join
    count = accepted_beats;
    while (accepted_beats == count && !stop_run) begin
      core_cycles(1);
      if (core_cycle > enabled_cycle + 64) begin
        report_error("no channel beat accepted after the core reset and ENABLE");
        break;
      end
    end
    put_expect(REG_EPS, reg_eps, "EPS after core reset");
    put_expect(REG_MAX_SWEEPS, reg_max, "MAX_SWEEPS after core reset");
    run_steps();

    // in mid-output, aborting a job part sent
    wait_output(out_beats_total + longint'(random_range(seq_random, 3, 40)));
    core_reset_pulse(CORE_RESET_MIN);
    put_expect(REG_CTRL, 32'd0, "CTRL read at the release of a core reset");
    put_all_registers("after core reset");
    run_steps(1'b1);
    start_case("muted_antenna");
    wait_drain();
    check_counters("end");
  endtask

  // --------------------------------------------------------------------------
  // Register port reset alone
  // --------------------------------------------------------------------------

  task automatic run_cfg_reset();
    logic [31:0] rdata;
    bit          done;
    int          offset;

    sweep_reset(1'b0);

    // in mid-traffic, hitting a read in flight
    start_case("random", 2);
    wait_accepted(100);
    offset = random_below(seq_random, 30);
    csr_raised = 1'b0;
    fork
      csr_access(1'b0, REG_ID, '0, rdata, done, 1'b0);
      begin
        while (!csr_raised) begin
          core_cycles(1);
        end
        core_cycles(offset + 1);
        cfg_reset_pulse(CFG_RESET_MIN + 2);
        put_expect(REG_EPS, reg_eps, "EPS read at the release of a cfg reset");
        run_steps(1'b1);
      end
    join
    if (done && rdata !== ID_VALUE) begin
      report_error($sformatf("ID read across a cfg reset returned %08h", rdata));
    end
    put_expect(REG_CTRL, 32'd1, "CTRL after cfg reset");
    put_expect(REG_MAX_SWEEPS, reg_max, "MAX_SWEEPS after cfg reset");
    run_steps();

    // a second one in the output phase
    wait_output(40);
    off_cfg_edge();
    cfg_reset_pulse(CFG_RESET_MIN);
    put_expect(REG_ID, ID_VALUE, "ID read at the release of a cfg reset");
    run_steps(1'b1);
    wait_drain();
    check_counters("end");

    test_mode_resets();
  endtask

  // --------------------------------------------------------------------------
  // Resets in test mode
  // --------------------------------------------------------------------------

  // Counted on the falling cfg_clk edge, after the rising edge that sets
  // csr_ack
  task automatic count_ack_edges(output int edges);
    edges = 0;
    do begin
      @(posedge cfg_clk);
      edges++;
      @(negedge cfg_clk);
    end while (csr_ack !== 1'b1 && edges <= CSR_TIMEOUT);
  endtask

  // With test_mode at 1 each reset pin drives its domain's logic directly.
  // Entry shows one edge after the pin falls, where the synchronizer and its
  // retiming take three. Release is judged against a plain access, which
  // takes one cfg_clk edge to capture the request and three more to
  // acknowledge it. The core reset is released just after a cfg_clk edge, so
  // the four core_clk cycles of the synchronizer would move csr_ack by one
  // cfg_clk edge.
  task automatic test_mode_resets();
    int          reference;
    int          edges;
    logic [31:0] rdata;
    bit          done;

    // settings and ENABLE for the core reset to clear
    put_settings(32'h0000_2468, 4);
    put_write(REG_CTRL, 32'd1);
    run_steps();
    core_cycles(8);
    test_mode = 1'b1;
    core_cycles(4);

    // plain access
    csr_raised = 1'b0;
    fork
      csr_access(1'b0, REG_ID, '0, rdata, done, 1'b0);
      begin
        wait (csr_raised);
        count_ack_edges(reference);
      end
    join
    $display("TEST MODE an access is acknowledged on the cfg_clk edge %0d after its request", reference);
    core_cycles(2);

    // core reset
    if (s_axis_chan_tready !== 1'b1) begin
      report_error("s_axis_chan_tready is not 1 with CTRL.ENABLE set before the test mode core reset");
    end
    core_rst_n = 1'b0;
    core_assert_time = $realtime;
    flush_core_side();
    $display("RESET core in test mode at cycle %0d", core_cycle);
    core_cycles(1);
    if (s_axis_chan_tready !== 1'b0) begin
      report_error($sformatf("s_axis_chan_tready is %b one core_clk edge into a core reset in test mode",
                             s_axis_chan_tready));
    end
    csr_raised = 1'b0;
    fork
      csr_access(1'b0, REG_EPS, '0, rdata, done, 1'b0);
      begin
        wait (csr_raised);
        core_cycles(CORE_RESET_MIN);
        @(posedge cfg_clk);
        @(negedge core_clk);
        core_rst_n = 1'b1;
        count_ack_edges(edges);
      end
    join
    if (edges >= reference) begin
      report_error($sformatf("csr_ack on cfg_clk edge %0d after a core reset in test mode, expected before %0d",
                             edges, reference));
    end
    if (rdata !== EPS_RESET) begin
      report_error($sformatf("EPS reads %08h after a core reset in test mode", rdata));
    end

    // register port reset, with the request held high through it
    off_cfg_edge();
    csr_we = 1'b0;
    csr_addr = REG_ID;
    csr_req = 1'b1;
    count_ack_edges(edges);
    cfg_rst_n = 1'b0;
    $display("RESET cfg in test mode at cycle %0d", core_cycle);
    @(posedge cfg_clk);
    @(negedge cfg_clk);
    if (csr_ack !== 1'b0) begin
      report_error($sformatf("csr_ack is %b one cfg_clk edge into a register port reset in test mode", csr_ack));
    end
    csr_req = 1'b0;
    repeat (CFG_RESET_MIN) @(posedge cfg_clk);
    #(CFG_PERIOD * 0.3);
    cfg_rst_n = 1'b1;
    fork
      csr_access(1'b0, REG_MAX_SWEEPS, '0, rdata, done, 1'b1);
      count_ack_edges(edges);
    join
    if (edges > reference) begin
      report_error($sformatf("csr_ack on cfg_clk edge %0d after a cfg reset in test mode, expected by %0d",
                             edges, reference));
    end
    if (rdata !== reg_max) begin
      report_error($sformatf("MAX_SWEEPS reads %08h after a register port reset in test mode", rdata));
    end

    // Both synchronizers have released by now, so test_mode falls without
    // a reset edge.
    core_cycles(8);
    test_mode = 1'b0;
    core_cycles(4);
    put_all_registers("after test mode");
    run_steps();
  endtask

  // --------------------------------------------------------------------------
  // Both resets at their minimum length
  // --------------------------------------------------------------------------

  task automatic wait_random_point();
    int phase;
    phase = random_below(seq_random, 3);
    if (phase == 0) begin
      core_cycles(random_range(seq_random, 1, 250));
    end else if (phase == 1) begin
      core_cycles(random_range(seq_random, 250, 5000));
    end else begin
      wait_output(out_beats_total + longint'(random_range(seq_random, 1, 100)));
    end
    $display("POINT phase %0d at cycle %0d", phase, core_cycle);
  endtask

  task automatic run_both_resets();
    int          skew;
    real         delay;
    logic [31:0] rdata;
    bit          done;

    // core alone
    start_case("random", 2);
    wait_random_point();
    core_reset_pulse(CORE_RESET_MIN);
    start_case("workload", 2);

    // register port alone, while traffic goes on
    wait_random_point();
    delay = CFG_PERIOD * $itor(random_below(seq_random, 10));
    off_cfg_edge();
    fork
      cfg_reset_pulse(CFG_RESET_MIN);
      begin
        #(delay);
        csr_access(1'b0, REG_ID, '0, rdata, done, 1'b0);
        if (done && rdata !== ID_VALUE) begin
          report_error($sformatf("ID read around a cfg reset returned %08h", rdata));
        end
      end
    join
    wait_drain();
    check_counters("after cfg reset");

    // both, overlapping at a random skew
    start_case("random", 2);
    wait_random_point();
    skew = random_range(seq_random, -40, 40);
    $display("POINT both resets, cfg reset %0d core cycles after the core reset", skew);
    fork
      begin
        core_cycles(skew < 0 ? 1 - skew : 1);
        core_reset_pulse(CORE_RESET_MIN);
      end
      begin
        core_cycles(skew > 0 ? 1 + skew : 1);
        cfg_reset_pulse(CFG_RESET_MIN);
      end
    join
    put_expect(REG_EPS, EPS_RESET, "EPS read after both resets");
    run_steps(1'b1);
    start_case("full_scale");
    wait_drain();
    check_counters("end");
  endtask

  // ==========================================================================
  // Main sequence
  // ==========================================================================

  initial begin
    logic [31:0] seed_value;

    // The design holds no defined state before its first reset, so its assertions are judged from then on.
    $assertoff;

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if ($value$plusargs("cases=%s", case_root)) begin
      $display("cases from %s", case_root);
    end
    if ($value$plusargs("seed=%d", seed_value)) begin
      seed = seed_value;
    end
    seq_random = seq_random ^ (seed * 32'h9E37_79B9);
    in_random = in_random ^ (seed * 32'h85EB_CA6B);
    out_random = out_random ^ (seed * 32'hC2B2_AE35);
    idle_random = idle_random ^ (seed * 32'h27D4_EB2F);
    $display("TEST %s seed %0d", test_name, seed);

    power_on();

    // Each run sits in a fork of its own, which keeps the simulator's build
    // of this file short.
    case (test_name)
      "workload": fork
        begin
          start_case("workload");
          wait_drain();
          check_rate();
          check_counters("end");
        end
      join
      "backpressure": fork
        begin
          gap_percent = 30;
          gap_max = 6;
          ready_vary = 1'b1;
          start_case("random");
          wait_drain();
          check_counters("end");
        end
      join
      "six_sweeps": fork
        run_list('{"six_sweeps"});
      join
      // The saturating subbands go first, so that the next jobs on their
      // tiles run clean and a saturation flag kept from a previous job
      // shows in SAT_JOBS.
      "corner_values": fork
        run_list('{"saturation", "full_scale", "muted_antenna", "zero_subband"});
      join
      "sweep_limits": fork
        run_sweep_limits();
      join
      "parallel_layers": fork
        run_list('{"parallel_layers"});
      join
      "malformed": fork
        run_malformed();
      join
      "idle_values": fork
        run_idle_values();
      join
      "registers": fork
        run_registers();
      join
      "core_reset": fork
        run_core_reset();
      join
      "cfg_reset": fork
        run_cfg_reset();
      join
      "both_resets": fork
        run_both_resets();
      join
      default: begin
        report_error($sformatf("unknown test %s", test_name));
      end
    endcase

    stop_run = 1'b1;
  end

endmodule
