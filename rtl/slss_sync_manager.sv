// ============================================================================
// slss_sync_manager.sv
// Peer table, occasion scheduling and sync source tracking
// ============================================================================

module slss_sync_manager
  import slss_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  config_t      cfg,

  input  logic         sync_pps,
  input  logic         sync_bs_frame,
  input  logic         sync_bs_valid,

  input  logic         tb_tick,
  input  logic [15:0]  tb_subframe,
  input  logic [11:0]  tb_index,

  input  logic         det_valid,
  input  logic         det_seq,
  input  logic [1:0]   det_doppler,
  input  logic [15:0]  det_subframe,
  input  logic [11:0]  det_index,

  input  logic         pair_valid,
  input  logic         pair_seq,
  input  logic [1:0]   pair_doppler,
  input  logic [15:0]  pair_subframe,
  input  logic [11:0]  pair_index,
  input  logic [15:0]  pair_lag,
  input  logic [15:0]  pair_freq_re,
  input  logic [15:0]  pair_freq_im,

  output logic         cap_clear,
  output logic         cap_load_valid,
  output logic [5:0]   cap_load_slot,
  output logic [5:0]   cap_load_peer,
  output logic         cap_load_seq,
  output logic [1:0]   cap_load_doppler,
  output logic [15:0]  cap_load_subframe,
  output logic [11:0]  cap_load_index,
  input  logic         cap_res_valid,
  input  logic [5:0]   cap_res_peer,
  input  logic [15:0]  cap_res_early,
  input  logic [15:0]  cap_res_prompt,
  input  logic [15:0]  cap_res_late,
  input  logic [15:0]  cap_res_freq_re,
  input  logic [15:0]  cap_res_freq_im,

  output logic         sss_arm_valid,
  output logic [15:0]  sss_arm_lag,
  output logic [15:0]  sss_arm_subframe,
  output logic [11:0]  sss_arm_index,
  output logic         sss_arm_seq,
  output logic [15:0]  sss_arm_freq_re,
  output logic [15:0]  sss_arm_freq_im,
  input  logic         sss_busy,
  input  logic         sss_done,
  input  logic [9:0]   sss_id,
  input  logic         sss_overrun,

  input  logic         cov_record_valid,
  input  logic [5:0]   cov_record_peer,
  input  logic         cov_record_crc_ok,
  input  logic         cov_record_in_coverage,
  output logic         cov_record_taken,

  output logic         table_ready,
  input  logic         peer_rd_req,
  input  logic [5:0]   peer_rd_index,
  output logic         peer_rd_valid,
  output logic [2:0]   peer_rd_word,
  output logic [31:0]  peer_rd_data,
  input  logic         peer_wr_req,
  input  logic [5:0]   peer_wr_index,
  input  logic [31:0]  peer_wr_data,
  output logic         peer_wr_next,
  output logic         peer_wr_done,
  input  logic         peer_clr_req,
  input  logic [15:0]  peer_clr_index,
  output logic         peer_clr_done,

  output logic         peer_report_valid,
  output logic [59:0]  peer_report,
  output logic         sync_report_valid,
  output logic [59:0]  sync_report,
  output logic         occasion_report_valid,
  output logic [27:0]  occasion_report,
  output logic [7:0]   tracked_peers,
  output logic [27:0]  sync_state,
  output logic [27:0]  timebase,
  output logic [27:0]  pps_stamp,
  output logic [27:0]  bs_stamp
);

  // Positions in the last 384 samples of a period may still be under capture at the rollover
  localparam logic [11:0] TAIL_START    = 12'(SUBFRAME_SAMPLES - 384);
  localparam logic [11:0] LAST_INDEX    = 12'(SUBFRAME_SAMPLES - 1);
  // 3 kHz as a phase step over 137 samples, 2^20 = pi
  localparam logic [20:0] DOPPLER_STEP  = 21'd224461;
  localparam int          MATCH_LIMIT   = 4;
  // The capture table turns positions into 16-bit lag counts, which hold about 8.5 subframes
  // ahead, so loads further into the period wait for the subframe scans
  localparam logic [15:0] LOAD_AHEAD    = 16'd7;
  localparam int          QUEUE_DEPTH   = 2;

  // Word 0 bits
  localparam int VALID    = 31;
  localparam int TRACKED  = 30;
  localparam int SEQUENCE = 19;
  localparam int COVERAGE = 16;
  localparam int KNOWN    = 15;
  localparam int PENDING  = 14;
  localparam int CARRIED  = 13;
  localparam int MISMATCH = 7;

  // ---------------------------------------------------------------------------
  // Helpers
  // ---------------------------------------------------------------------------
  // Levels follow the sidelink synchronisation reference selection of 3GPP TS 38.331,
  // section 5.8.6.2. ID 337 out of coverage joins ID 0 out of coverage, and ID 336 is
  // any other peer.
  function automatic logic [2:0] priority_level(input logic [9:0] id,
                                                input logic       in_coverage,
                                                input logic       base_station_mode);
    logic gnss_direct;
    logic gnss_indirect;
    logic network;
    gnss_direct   = id == 10'd0 && in_coverage;
    gnss_indirect = (id == 10'd0 || id == 10'd337) && !in_coverage;
    network       = id != 10'd0 && id < 10'd336;
    if (base_station_mode) begin
      if (network) begin
        priority_level = in_coverage ? 3'd2 : 3'd3;
      end else if (gnss_direct) begin
        priority_level = 3'd5;
      end else if (gnss_indirect) begin
        priority_level = 3'd6;
      end else begin
        priority_level = 3'd7;
      end
    end else begin
      if (gnss_direct) begin
        priority_level = 3'd2;
      end else if (gnss_indirect) begin
        priority_level = 3'd3;
      end else if (network) begin
        priority_level = in_coverage ? 3'd5 : 3'd6;
      end else begin
        priority_level = 3'd7;
      end
    end
  endfunction

  // True when a detection lies within 2 samples of a position, across a subframe edge too.
  // The subframe compares come in as flags, already wrapped at the period.
  function automatic logic near_position(input logic [11:0] detection_index,
                                         input logic        same_subframe,
                                         input logic        detection_later,
                                         input logic        detection_earlier,
                                         input logic [11:0] index);
    logic signed [12:0] index_step;
    index_step    = signed'({1'b0, detection_index}) - signed'({1'b0, index});
    near_position = (same_subframe && index_step >= -13'sd2 && index_step <= 13'sd2)
                    || (detection_later && index_step <= -13'sd3838)
                    || (detection_earlier && index_step >= 13'sd3838);
  endfunction

  function automatic logic [1:0] doppler_of(input logic [20:0] frequency);
    if ($signed(frequency) < -$signed(DOPPLER_STEP)) begin
      doppler_of = 2'd0;
    end else if (frequency[20]) begin
      doppler_of = 2'd1;
    end else if (frequency < DOPPLER_STEP) begin
      doppler_of = 2'd2;
    end else begin
      doppler_of = 2'd3;
    end
  endfunction

  function automatic logic [6:0] saturate7(input logic [15:0] value);
    saturate7 = value > 16'd127 ? 7'd127 : value[6:0];
  endfunction

  // ---------------------------------------------------------------------------
  // Timebase, occasions and sync sources
  // ---------------------------------------------------------------------------
  logic        occasion_start;
  logic [15:0] occasion_subframe;
  logic [15:0] period_last;

  logic        best_valid;
  logic [5:0]  best_index;
  logic [2:0]  best_level;
  logic [27:0] best_position;
  logic [20:0] best_frequency;
  logic        ranked_valid     [2];
  logic [5:0]  ranked_index     [2];
  logic [2:0]  ranked_level     [2];
  logic [27:0] ranked_position  [2];
  logic [20:0] ranked_frequency [2];
  logic        selected_peer_valid;
  logic [5:0]  selected_peer_index;

  // The period's last subframe is registered to keep the decrement off the compare paths
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      period_last <= '0;
    end else begin
      period_last <= cfg.occasion_period - 16'd1;
    end
  end

  slss_occasion_timer u_timer (
    .clk               (clk),
    .rst_n             (rst_n),
    .occasion_period   (cfg.occasion_period),
    .occasion_offset   (cfg.occasion_offset),
    .tb_tick           (tb_tick),
    .tb_subframe       (tb_subframe),
    .tb_index          (tb_index),
    .timebase          (timebase),
    .occasion_start    (occasion_start),
    .occasion_subframe (occasion_subframe)
  );

  slss_sync_reference u_reference (
    .clk                 (clk),
    .rst_n               (rst_n),
    .cfg                 (cfg),
    .sync_pps            (sync_pps),
    .sync_bs_frame       (sync_bs_frame),
    .sync_bs_valid       (sync_bs_valid),
    .timebase            (timebase),
    .best_valid          (best_valid),
    .best_index          (best_index),
    .best_level          (best_level),
    .best_position       (best_position),
    .best_frequency      (best_frequency),
    .selected_peer_valid (selected_peer_valid),
    .selected_peer_index (selected_peer_index),
    .sync_report_valid   (sync_report_valid),
    .sync_report         (sync_report),
    .pps_stamp           (pps_stamp),
    .bs_stamp            (bs_stamp)
  );

  // Peers are ranked for both priority orders, so a change of CONTROL[5] needs no new sweep
  assign best_valid     = ranked_valid[cfg.priority_mode];
  assign best_index     = ranked_index[cfg.priority_mode];
  assign best_level     = ranked_level[cfg.priority_mode];
  assign best_position  = ranked_position[cfg.priority_mode];
  assign best_frequency = ranked_frequency[cfg.priority_mode];

  assign sync_state = sync_report[59:32];

  // ---------------------------------------------------------------------------
  // Peer SRAMs
  // ---------------------------------------------------------------------------
  // Entry e lives in macro e[5] at address {e[4:0], word}
  logic        p0_enable      [2];
  logic        p0_write       [2];
  logic [7:0]  p0_address     [2];
  logic [31:0] p0_write_data;
  logic [31:0] p0_read_data   [2];
  logic        p1_enable      [2];
  logic [7:0]  p1_address;
  logic [31:0] p1_read_data   [2];

  for (genvar macro = 0; macro < 2; macro++) begin : g_macro
    slss_sram_256x32 u_peer_sram (
      .clk           (clk),
      .p0_enable     (p0_enable[macro]),
      .p0_write      (p0_write[macro]),
      .p0_address    (p0_address[macro]),
      .p0_write_data (p0_write_data),
      .p0_read_data  (p0_read_data[macro]),
      .p1_enable     (p1_enable[macro]),
      .p1_address    (p1_address),
      .p1_read_data  (p1_read_data[macro])
    );
  end

  // ---------------------------------------------------------------------------
  // Capture results
  // ---------------------------------------------------------------------------
  logic        result_request;
  logic [5:0]  result_entry;
  logic [31:0] result_data;
  logic        job_locked;
  logic [5:0]  job_entry;
  logic        copy_active;
  logic [5:0]  copy_index;

  slss_capture_result u_result (
    .clk             (clk),
    .rst_n           (rst_n),
    .cap_res_valid   (cap_res_valid),
    .cap_res_peer    (cap_res_peer),
    .cap_res_early   (cap_res_early),
    .cap_res_prompt  (cap_res_prompt),
    .cap_res_late    (cap_res_late),
    .cap_res_freq_re (cap_res_freq_re),
    .cap_res_freq_im (cap_res_freq_im),
    .lock_job_valid  (job_locked),
    .lock_job_entry  (job_entry),
    .lock_copy_valid (copy_active),
    .lock_copy_entry (copy_index),
    .write_request   (result_request),
    .write_entry     (result_entry),
    .write_data      (result_data)
  );

  // ---------------------------------------------------------------------------
  // Declarations shared by the engine
  // ---------------------------------------------------------------------------
  typedef enum logic [2:0] {
    ENGINE_SCRUB,
    ENGINE_IDLE,
    ENGINE_SCAN,
    ENGINE_READ,
    ENGINE_COMPUTE,
    ENGINE_WRITE,
    ENGINE_CLEAR
  } engine_t;

  typedef enum logic [3:0] {
    JOB_MERGE,
    JOB_MAIN,
    JOB_TARGET,
    JOB_COV,
    JOB_PEER_WRITE,
    JOB_PEER_CLEAR,
    JOB_REFRESH,
    JOB_CREATE,
    JOB_SSS_CREATE,
    JOB_SSS_CHECK,
    JOB_SSS_MOVE,
    JOB_SSS_DELETE
  } job_t;

  typedef enum logic [1:0] {
    SCAN_MATCH,
    SCAN_SSS,
    SCAN_PREPASS,
    SCAN_LOAD
  } scan_t;

  typedef enum logic [2:0] {
    ROLL_IDLE,
    ROLL_DRAIN,
    ROLL_PREPASS,
    ROLL_THRESHOLD,
    ROLL_MAIN,
    ROLL_TARGET
  } roll_t;

  engine_t     engine;
  job_t        job_type;
  scan_t       scan_type;
  roll_t       roll_phase;

  logic [7:0]  read_mask;
  logic [7:0]  write_mask;
  logic [31:0] word [8];
  logic [2:0]  compute_step;
  logic        job_flag;
  logic        job_old_counted;
  logic        engine_go;

  logic [15:0] occasion_count;
  logic [15:0] occasion_previous;
  logic [15:0] start_subframe;
  logic [15:0] ending_subframe;

  logic [63:0] fresh;
  logic        fresh_any;
  logic [5:0]  fresh_first;

  logic [6:0]  tracked_count;

  // ---------------------------------------------------------------------------
  // Phase angle
  // ---------------------------------------------------------------------------
  logic        angle_start;
  logic        angle_done;
  logic [15:0] angle_short;
  logic [20:0] angle;

  slss_phase_angle u_angle (
    .clk            (clk),
    .rst_n          (rst_n),
    .start          (angle_start),
    .real_part      (word[7][15:8]),
    .imaginary_part (word[7][7:0]),
    .done           (angle_done),
    .angle          (angle_short)
  );

  assign angle = {angle_short, 5'd0};

  // ---------------------------------------------------------------------------
  // Read return tags
  // ---------------------------------------------------------------------------
  // Read data is registered two edges after the port registers are loaded
  logic        issue_read   [2];
  logic [4:0]  issue_entry  [2];
  logic [2:0]  issue_word   [2];
  logic        tag_valid    [2][3];
  logic [4:0]  tag_entry    [2][3];
  logic [2:0]  tag_word     [2][3];
  logic [31:0] read_data    [2];
  logic        tags_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int macro = 0; macro < 2; macro++) begin
        for (int stage = 0; stage < 3; stage++) begin
          tag_valid[macro][stage] <= 1'b0;
        end
      end
    end else begin
      for (int macro = 0; macro < 2; macro++) begin
        tag_valid[macro][0] <= issue_read[macro];
        tag_valid[macro][1] <= tag_valid[macro][0];
        tag_valid[macro][2] <= tag_valid[macro][1];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int macro = 0; macro < 2; macro++) begin
      tag_entry[macro][0] <= issue_entry[macro];
      tag_word[macro][0]  <= issue_word[macro];
      tag_entry[macro][1] <= tag_entry[macro][0];
      tag_word[macro][1]  <= tag_word[macro][0];
      tag_entry[macro][2] <= tag_entry[macro][1];
      tag_word[macro][2]  <= tag_word[macro][1];
      read_data[macro]    <= p0_read_data[macro];
    end
  end

  assign tags_busy = tag_valid[0][0] || tag_valid[0][1] || tag_valid[0][2]
                     || tag_valid[1][0] || tag_valid[1][1] || tag_valid[1][2];

  // ---------------------------------------------------------------------------
  // Detection queue
  // ---------------------------------------------------------------------------
  logic [30:0] detection_queue [QUEUE_DEPTH];
  logic        queue_read;
  logic        queue_write;
  logic [1:0]  queue_count;
  logic        queue_pop;
  logic        queue_push;
  logic [30:0] queue_head;

  assign queue_push = det_valid && queue_count != 2'(QUEUE_DEPTH);
  assign queue_head = detection_queue[queue_read];

  // A detection that finds the queue full is only lost for matching
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_read  <= '0;
      queue_write <= '0;
      queue_count <= '0;
    end else begin
      if (queue_push) begin
        queue_write <= !queue_write;
      end
      if (queue_pop) begin
        queue_read <= !queue_read;
      end
      queue_count <= queue_count + 2'(queue_push) - 2'(queue_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (queue_push) begin
      detection_queue[queue_write] <= {det_seq, det_doppler, det_subframe, det_index};
    end
  end

  // ---------------------------------------------------------------------------
  // S-SSS target and arming
  // ---------------------------------------------------------------------------
  logic        target_valid;
  logic        target_recheck;
  logic [5:0]  target_entry;
  logic [9:0]  target_id;
  logic        target_seq;
  logic [15:0] target_subframe;
  logic [15:0] target_before;
  logic [15:0] target_after;
  logic [11:0] target_index;
  logic [15:0] previous_start;
  logic [15:0] target_same      [2];
  logic [15:0] target_preceding [2];
  logic [15:0] target_following [2];
  logic        target_settled;
  logic        target_armed;
  logic [5:0]  target_fetch_entry;
  logic        target_fetch_recheck;

  logic        arm_waiting;
  logic        arm_recheck;
  logic [5:0]  arm_entry;
  logic [9:0]  arm_id;
  logic [15:0] arm_subframe;
  logic [1:0]  arm_step;
  logic [1:0]  arm_doppler;
  logic        arm_now;
  logic [1:0]  arm_offset;
  logic        arm_same;
  logic        arm_later;
  logic        arm_earlier;

  // The detector is armed when a pair forms, so that it starts as soon as its
  // window is written rather than at the pair's report. A pair is compared by its
  // position within the period. It may come from the period before start_subframe,
  // as an S-SSB at the period end completes after the rollover, so the target's
  // subframes are given in both periods.
  assign arm_same    = pair_subframe == target_same[0] || pair_subframe == target_same[1];
  assign arm_later   = pair_subframe == target_following[0] || pair_subframe == target_following[1];
  assign arm_earlier = pair_subframe == target_preceding[0] || pair_subframe == target_preceding[1];
  assign arm_now     = pair_valid && target_valid && target_settled && !target_armed
                       && !arm_waiting && !sss_busy && cfg.sss_enable && pair_seq == target_seq
                       && near_position(pair_index, arm_same, arm_later, arm_earlier, target_index);
  assign arm_offset  = arm_same ? 2'b00 : arm_later ? 2'b01 : 2'b11;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sss_arm_valid <= 1'b0;
      arm_waiting   <= 1'b0;
    end else begin
      sss_arm_valid <= arm_now;
      if (arm_now) begin
        arm_waiting <= 1'b1;
      end else if (sss_done || sss_overrun) begin
        arm_waiting <= 1'b0;
      end
    end
  end

  // Every pair is copied while the detector is free, so the deep arming decision
  // drives only the pulse and the two state bits
  always_ff @(posedge clk) begin
    if (pair_valid && !arm_waiting) begin
      sss_arm_lag      <= pair_lag;
      sss_arm_subframe <= pair_subframe;
      sss_arm_index    <= pair_index;
      sss_arm_seq      <= pair_seq;
      sss_arm_freq_re  <= pair_freq_re;
      sss_arm_freq_im  <= pair_freq_im;
      arm_recheck      <= target_recheck;
      arm_entry        <= target_entry;
      arm_id           <= target_id;
      arm_subframe     <= target_subframe;
      arm_step         <= arm_offset;
      arm_doppler      <= pair_doppler;
    end
  end

  // ---------------------------------------------------------------------------
  // S-SSS result sequence
  // ---------------------------------------------------------------------------
  typedef enum logic [2:0] {
    SSS_IDLE,
    SSS_SCAN,
    SSS_FIRST,
    SSS_SECOND
  } sss_t;

  sss_t        sss_state;
  logic [9:0]  sss_result;
  logic        sss_duplicate;
  logic [5:0]  sss_duplicate_entry;
  logic        sss_free;
  logic [5:0]  sss_free_entry;
  logic        sss_target_open;
  job_t        sss_first_job;
  logic [5:0]  sss_first_entry;
  logic        sss_first_valid;
  job_t        sss_second_job;
  logic [5:0]  sss_second_entry;
  logic        sss_second_valid;
  logic        sss_create_after;
  logic [15:0] sss_candidate_sum;
  logic [15:0] sss_candidate_subframe;

  // ---------------------------------------------------------------------------
  // Match sequence
  // ---------------------------------------------------------------------------
  logic        match_active;
  logic        det_match_seq;
  logic [1:0]  det_match_doppler;
  logic [15:0] det_match_offset;
  logic [15:0] det_match_raw;
  logic [15:0] det_match_subframe;
  logic [11:0] det_match_index;
  logic        det_match_in_period;
  logic [15:0] det_match_preceding;
  logic [15:0] det_match_following;
  logic [2:0]  match_count;
  logic [5:0]  match_entry   [MATCH_LIMIT];
  logic        match_tracked [MATCH_LIMIT];
  logic [2:0]  match_next;
  logic        match_free;
  logic [5:0]  match_free_entry;
  logic        match_create_pending;
  logic        last_was_match;

  // ---------------------------------------------------------------------------
  // Rollover state
  // ---------------------------------------------------------------------------
  logic [5:0]  roll_entry;
  logic [15:0] load_horizon_start;
  logic [15:0] load_horizon_end;
  logic        load_scan_pending;
  logic [31:0] reserved;
  logic [5:0]  reserved_count;
  logic [31:0] slot_used;
  logic [6:0]  histogram [8];
  logic [2:0]  threshold_step;
  logic [6:0]  threshold_sum;
  logic        threshold_found;
  logic [2:0]  load_threshold;
  logic [5:0]  load_quota;
  logic [5:0]  remeasured_count;
  logic [5:0]  missed_count;

  logic        run_best_valid     [2];
  logic [5:0]  run_best_index     [2];
  logic [2:0]  run_best_level     [2];
  logic [16:0] run_best_power     [2];
  logic [27:0] run_best_position  [2];
  logic [20:0] run_best_frequency [2];

  logic        new_after_valid;
  logic [5:0]  new_after_entry;
  logic        new_first_valid;
  logic [5:0]  new_first_entry;
  logic [5:0]  new_pointer;
  logic        recheck_valid;
  logic [5:0]  recheck_entry;
  logic [7:0]  recheck_age;
  logic        recheck_overdue;

  // ---------------------------------------------------------------------------
  // Command requests and copy
  // ---------------------------------------------------------------------------
  logic        write_pending;
  logic        clear_pending;
  logic        copy_pending;
  logic [2:0]  copy_word;
  logic        copy_start;
  logic        copy_tag_valid [3];
  logic [2:0]  copy_tag_word  [3];
  logic        copy_tag_macro [3];
  logic [31:0] copy_data;

  logic        cov_pending;
  logic [5:0]  cov_entry;
  logic        cov_flag;

  // ---------------------------------------------------------------------------
  // Dispatcher
  // ---------------------------------------------------------------------------
  logic        start_job;
  job_t        start_job_type;
  logic [5:0]  start_job_entry;
  logic [7:0]  start_read_mask;
  logic        start_job_flag;
  logic        start_scan;
  scan_t       start_scan_type;
  logic        start_clear;
  logic        take_match_job;
  logic        take_cov;
  logic        take_write;
  logic        take_clear;
  logic        take_merge;
  logic        take_main;

  logic        rollover_busy;

  assign rollover_busy = roll_phase == ROLL_PREPASS || roll_phase == ROLL_THRESHOLD
                         || roll_phase == ROLL_MAIN;

  always_comb begin
    start_job       = 1'b0;
    start_job_type  = JOB_MERGE;
    start_job_entry = '0;
    start_read_mask = '0;
    start_job_flag  = 1'b0;
    start_scan      = 1'b0;
    start_scan_type = SCAN_MATCH;
    start_clear     = 1'b0;
    take_match_job  = 1'b0;
    take_cov        = 1'b0;
    take_write      = 1'b0;
    take_clear      = 1'b0;
    take_merge      = 1'b0;
    take_main       = 1'b0;
    queue_pop       = 1'b0;

    if (engine == ENGINE_IDLE) begin
      if (match_active && match_next < match_count) begin
        start_job       = 1'b1;
        start_job_type  = JOB_REFRESH;
        start_job_entry = match_entry[match_next[1:0]];
        start_job_flag  = !match_tracked[match_next[1:0]];
        take_match_job  = 1'b1;
      end else if (match_active && match_create_pending) begin
        start_job       = 1'b1;
        start_job_type  = JOB_CREATE;
        start_job_entry = match_free_entry;
        start_read_mask = 8'b0000_0001;
        take_match_job  = 1'b1;
      end else if (roll_phase == ROLL_PREPASS) begin
        start_scan      = 1'b1;
        start_scan_type = SCAN_PREPASS;
      end else if (roll_phase == ROLL_TARGET) begin
        start_job       = 1'b1;
        start_job_type  = JOB_TARGET;
        start_job_entry = target_fetch_entry;
        start_read_mask = 8'b0000_0011;
        start_job_flag  = target_fetch_recheck;
      end else if (queue_count != 2'd0 && !(roll_phase == ROLL_MAIN && last_was_match)) begin
        start_scan      = 1'b1;
        start_scan_type = SCAN_MATCH;
        queue_pop       = 1'b1;
      end else if (roll_phase == ROLL_MAIN) begin
        start_job       = 1'b1;
        start_job_type  = JOB_MAIN;
        start_job_entry = roll_entry;
        start_read_mask = 8'b1111_1111;
        take_main       = 1'b1;
      end else if (load_scan_pending && !rollover_busy) begin
        start_scan      = 1'b1;
        start_scan_type = SCAN_LOAD;
      end else if (fresh_any && !rollover_busy) begin
        start_job       = 1'b1;
        start_job_type  = JOB_MERGE;
        start_job_entry = fresh_first;
        start_read_mask = 8'b1100_1111;
        take_merge      = 1'b1;
      end else if (sss_state == SSS_SCAN) begin
        start_scan      = 1'b1;
        start_scan_type = SCAN_SSS;
      end else if ((sss_state == SSS_FIRST && sss_first_valid)
                   || (sss_state == SSS_SECOND && sss_second_valid)) begin
        start_job       = 1'b1;
        if (sss_state == SSS_FIRST) begin
          start_job_type  = sss_first_job;
          start_job_entry = sss_first_entry;
        end else begin
          start_job_type  = sss_second_job;
          start_job_entry = sss_second_entry;
        end
        start_read_mask = start_job_type == JOB_SSS_MOVE ? 8'b0000_0000 : 8'b0000_0001;
      end else if (cov_pending) begin
        start_job       = 1'b1;
        start_job_type  = JOB_COV;
        start_job_entry = cov_entry;
        start_read_mask = 8'b0000_0001;
        start_job_flag  = cov_flag;
        take_cov        = 1'b1;
      end else if (write_pending) begin
        start_job       = 1'b1;
        start_job_type  = JOB_PEER_WRITE;
        start_job_entry = peer_wr_index;
        start_read_mask = 8'b0000_0001;
        take_write      = 1'b1;
      end else if (clear_pending) begin
        take_clear = 1'b1;
        if (peer_clr_index == 16'hFFFF) begin
          start_clear = 1'b1;
        end else begin
          start_job       = 1'b1;
          start_job_type  = JOB_PEER_CLEAR;
          start_job_entry = peer_clr_index[5:0];
          start_read_mask = 8'b0000_0001;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Scan issue
  // ---------------------------------------------------------------------------
  // Macro 1 trails macro 0 by half an entry, so one entry completes per cycle
  logic [7:0]  scan_count;
  logic [7:0]  scan_length;
  logic        scan_wide;
  logic [2:0]  scan_drain;
  logic [7:0]  scan_trail;
  logic        scan_issue [2];
  logic [4:0]  scan_entry [2];
  logic [2:0]  scan_word  [2];
  logic [1:0]  scan_step  [2];

  assign scan_wide   = scan_type == SCAN_PREPASS;
  assign scan_length = scan_wide ? 8'd130 : 8'd65;
  assign scan_trail  = scan_count - (scan_wide ? 8'd2 : 8'd1);

  always_comb begin
    scan_issue[0] = scan_wide ? scan_count < 8'd128 : scan_count < 8'd64;
    scan_issue[1] = scan_count >= (scan_wide ? 8'd2 : 8'd1) && scan_count < scan_length;
    if (scan_wide) begin
      scan_entry[0] = scan_count[6:2];
      scan_step[0]  = scan_count[1:0];
      scan_entry[1] = scan_trail[6:2];
      scan_step[1]  = scan_trail[1:0];
    end else begin
      scan_entry[0] = scan_count[5:1];
      scan_step[0]  = {1'b0, scan_count[0]};
      scan_entry[1] = scan_trail[5:1];
      scan_step[1]  = {1'b0, scan_trail[0]};
    end
    for (int macro = 0; macro < 2; macro++) begin
      case (scan_step[macro])
        2'd0:    scan_word[macro] = 3'd0;
        2'd1:    scan_word[macro] = 3'd1;
        2'd2:    scan_word[macro] = 3'd5;
        default: scan_word[macro] = 3'd6;
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Port 0 arbitration
  // ---------------------------------------------------------------------------
  // Result writes always win, since results arrive without flow control
  logic        result_macro;
  logic [2:0]  read_next;
  logic [2:0]  write_next;
  logic        engine_want  [2];
  logic        engine_write;
  logic [7:0]  engine_address [2];
  logic [31:0] engine_data;
  logic [5:0]  sweep_entry;
  logic        copy_blocks_write;

  assign result_macro      = result_entry[5];
  assign copy_blocks_write = copy_active && copy_index == job_entry;

  always_comb begin
    read_next = '0;
    for (int bit_index = 7; bit_index >= 0; bit_index--) begin
      if (read_mask[bit_index]) begin
        read_next = 3'(bit_index);
      end
    end
    write_next = '0;
    for (int bit_index = 7; bit_index >= 0; bit_index--) begin
      if (write_mask[bit_index]) begin
        write_next = 3'(bit_index);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Words of a created entry
  // ---------------------------------------------------------------------------
  // New entries start without frequency and power, which their first measurement sets
  logic        created_tracked;
  logic [31:0] created_word;

  assign created_tracked = job_type == JOB_SSS_CREATE;

  always_comb begin
    case (write_next)
      3'd0: begin
        if (created_tracked) begin
          created_word = {2'b11, sss_result, sss_result >= 10'd336, arm_doppler, 17'd0};
        end else begin
          created_word = {2'b10, 10'd0, det_match_seq, det_match_doppler, 17'd0};
        end
      end
      3'd1: begin
        if (created_tracked) begin
          created_word = {4'h0, sss_candidate_subframe, sss_arm_index};
        end else begin
          created_word = {4'h0, det_match_subframe, det_match_index};
        end
      end
      3'd4:    created_word = {occasion_count, 16'h0};
      3'd5,
      3'd6:    created_word = {16'h0, occasion_count};
      default: created_word = '0;
    endcase
  end


  always_comb begin
    engine_want[0]    = 1'b0;
    engine_want[1]    = 1'b0;
    engine_write      = 1'b0;
    engine_address[0] = '0;
    engine_address[1] = '0;
    engine_data       = '0;
    case (engine)
      ENGINE_SCRUB,
      ENGINE_CLEAR: begin
        engine_want[sweep_entry[5]] = 1'b1;
        engine_write                = 1'b1;
        engine_address[0]           = {sweep_entry[4:0], 3'd0};
        engine_address[1]           = {sweep_entry[4:0], 3'd0};
      end
      ENGINE_SCAN: begin
        engine_want[0]    = scan_issue[0];
        engine_want[1]    = scan_issue[1];
        engine_address[0] = {scan_entry[0], scan_word[0]};
        engine_address[1] = {scan_entry[1], scan_word[1]};
      end
      ENGINE_READ: begin
        engine_want[job_entry[5]] = read_mask != '0;
        engine_address[0]         = {job_entry[4:0], read_next};
        engine_address[1]         = {job_entry[4:0], read_next};
      end
      ENGINE_WRITE: begin
        engine_want[job_entry[5]] = write_mask != '0 && !copy_blocks_write;
        engine_write              = 1'b1;
        engine_address[0]         = {job_entry[4:0], write_next};
        engine_address[1]         = {job_entry[4:0], write_next};
        if (job_type == JOB_CREATE || job_type == JOB_SSS_CREATE) begin
          engine_data = created_word;
        end else if (job_type == JOB_PEER_WRITE) begin
          engine_data = peer_wr_data;
        end else begin
          engine_data = word[write_next];
        end
      end
      default: begin
      end
    endcase
  end

  // The engine waits out every result write, so both macros can share one write data register
  assign engine_go = !result_request && !(engine == ENGINE_WRITE && copy_blocks_write);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int macro = 0; macro < 2; macro++) begin
        p0_enable[macro] <= 1'b0;
        p0_write[macro]  <= 1'b0;
      end
    end else begin
      for (int macro = 0; macro < 2; macro++) begin
        if (result_request && result_macro == 1'(macro)) begin
          p0_enable[macro] <= 1'b1;
          p0_write[macro]  <= 1'b1;
        end else begin
          p0_enable[macro] <= engine_want[macro] && engine_go;
          p0_write[macro]  <= engine_write;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int macro = 0; macro < 2; macro++) begin
      if (result_request && result_macro == 1'(macro)) begin
        p0_address[macro] <= {result_entry[4:0], 3'd7};
      end else begin
        p0_address[macro] <= engine_address[macro];
      end
    end
    p0_write_data <= result_request ? result_data : engine_data;
  end


  always_comb begin
    for (int macro = 0; macro < 2; macro++) begin
      issue_read[macro]  = engine_want[macro] && engine_go && !engine_write;
      issue_entry[macro] = engine == ENGINE_SCAN ? scan_entry[macro] : job_entry[4:0];
      issue_word[macro]  = engine == ENGINE_SCAN ? scan_word[macro] : read_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Fresh results
  // ---------------------------------------------------------------------------
  always_comb begin
    fresh_first = '0;
    for (int entry = 63; entry >= 0; entry--) begin
      if (fresh[entry]) begin
        fresh_first = 6'(entry);
      end
    end
  end

  assign fresh_any = fresh != '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fresh <= '0;
    end else begin
      if (take_merge) begin
        fresh[fresh_first] <= 1'b0;
      end
      if (result_request) begin
        fresh[result_entry] <= 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Scan results
  // ---------------------------------------------------------------------------
  // Words that complete an entry arrive from one macro at a time
  logic [31:0] hold_word0 [2];
  logic        hold_tail  [2];
  logic [2:0]  hold_bucket[2];
  logic        arrive_valid;
  logic        arrive_macro;
  logic [4:0]  arrive_entry;
  logic [31:0] arrive_data;
  logic [31:0] arrive_word0;
  logic [2:0]  last_word;

  assign last_word = scan_wide ? 3'd6 : 3'd1;

  always_comb begin
    arrive_valid = 1'b0;
    arrive_macro = 1'b0;
    for (int macro = 0; macro < 2; macro++) begin
      if (tag_valid[macro][2] && tag_word[macro][2] == last_word) begin
        arrive_valid = engine == ENGINE_SCAN;
        arrive_macro = 1'(macro);
      end
    end
    arrive_entry = tag_entry[arrive_macro][2];
    arrive_data  = read_data[arrive_macro];
    arrive_word0 = hold_word0[arrive_macro];
  end

  // One subtractor ages the occasion stamps read by a job, another those of a scan
  logic [15:0] gap_operand;
  logic [15:0] occasion_gap;
  logic [15:0] stamp_arrival;
  logic [15:0] stamp_gap;
  logic [2:0]  stamp_bucket;

  always_comb begin
    stamp_arrival = read_data[0][15:0];
    if (tag_valid[1][2] && tag_word[1][2] == 3'd5) begin
      stamp_arrival = read_data[1][15:0];
    end
    stamp_gap    = occasion_count - stamp_arrival;
    stamp_bucket = stamp_gap > 16'd7 ? 3'd7 : stamp_gap[2:0];
    if (compute_step == 3'd1) begin
      gap_operand = word[5][15:0];
    end else if (compute_step == 3'd2) begin
      gap_operand = word[4][31:16];
    end else begin
      gap_operand = word[6][15:0];
    end
    occasion_gap = occasion_count - gap_operand;
  end

  always_ff @(posedge clk) begin
    for (int macro = 0; macro < 2; macro++) begin
      if (tag_valid[macro][2] && engine == ENGINE_SCAN) begin
        case (tag_word[macro][2])
          3'd0: hold_word0[macro] <= read_data[macro];
          3'd1: hold_tail[macro]  <= read_data[macro][27:12] == period_last
                                     && read_data[macro][11:0] >= TAIL_START;
          3'd5: hold_bucket[macro] <= stamp_bucket;
          default: begin
          end
        endcase
      end
    end
  end

  // Arrival stage, registered
  logic        arrival_valid;
  logic [5:0]  arrival_entry;
  logic [31:0] arrival_word0;
  logic [27:0] arrival_data;
  logic        arrival_tail;
  logic [2:0]  arrival_bucket;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arrival_valid <= 1'b0;
    end else begin
      arrival_valid <= arrive_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (arrive_valid) begin
      arrival_entry  <= {arrive_macro, arrive_entry};
      arrival_word0  <= arrive_word0;
      arrival_data   <= arrive_data[27:0];
      arrival_tail   <= hold_tail[arrive_macro];
      arrival_bucket <= hold_bucket[arrive_macro];
    end
  end

  // Scan result stage, registered. The last word is a position (word 1) in a match or
  // S-SSS scan and the occasion of the last detection (word 6) in the prepass.
  logic [15:0] arrival_seen;
  logic        arrival_near;
  logic        scanned_valid;
  logic [5:0]  scanned_entry;
  logic [31:0] scanned_word0;
  logic        scanned_near;
  logic        scanned_tail;
  logic [2:0]  scanned_bucket;
  logic        scanned_expire;

  always_comb begin
    arrival_near = near_position(det_match_index, arrival_data[27:12] == det_match_subframe,
                                 arrival_data[27:12] == det_match_preceding,
                                 arrival_data[27:12] == det_match_following, arrival_data[11:0]);
    arrival_seen = occasion_count - arrival_data[15:0];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scanned_valid <= 1'b0;
    end else begin
      scanned_valid <= arrival_valid;
    end
  end

  // An entry expires once its age (occasions since the last detection) reaches the timeout
  always_ff @(posedge clk) begin
    if (arrival_valid) begin
      scanned_entry  <= arrival_entry;
      scanned_word0  <= arrival_word0;
      scanned_near   <= arrival_near;
      scanned_tail   <= arrival_tail;
      scanned_bucket <= arrival_bucket;
      scanned_expire <= arrival_seen > 16'(cfg.peer_timeout) || cfg.peer_timeout == 8'd0;
    end
  end

  // Decisions on the scanned entry
  logic        scanned_tracked_entry;
  logic        scanned_straddler;
  logic        scanned_eligible;
  logic [4:0]  scanned_slot;

  always_comb begin
    scanned_tracked_entry = scanned_word0[VALID] && scanned_word0[TRACKED];
    scanned_slot          = scanned_word0[12:8];
    scanned_straddler     = scanned_tracked_entry && scanned_word0[PENDING]
                            && !scanned_word0[CARRIED] && scanned_tail && !scanned_expire;
    scanned_eligible      = scanned_tracked_entry && !scanned_expire && !scanned_straddler;
  end

  // ---------------------------------------------------------------------------
  // Job compute
  // ---------------------------------------------------------------------------
  logic        compute_done;
  logic [7:0]  compute_writes;

  logic [15:0] main_seen;
  logic [15:0] main_measured;
  logic [15:0] main_check;
  logic        main_tail;
  logic        main_position_ok;
  logic [2:0]  main_level [2];
  logic [15:0] main_age;
  logic [6:0]  main_age_field;
  logic        main_expire;
  logic [2:0]  main_bucket;
  logic [7:0]  main_sss_age;
  logic        main_due;
  logic        main_overdue;
  logic        main_tracked;
  logic        main_straddler;
  logic        main_load;
  logic        main_load_now;
  logic [4:0]  main_slot;
  logic        main_slot_found;
  logic [16:0] main_power;
  logic        main_better [2];
  logic        main_measured_now;

  logic [5:0]  result_timing;
  logic [20:0] power_expanded;
  logic [15:0] result_power;
  logic        merge_accepted;
  logic        merge_seen;
  logic        move_later;
  logic        move_earlier;
  logic        subframe_carry;
  logic        subframe_borrow;
  logic [16:0] power_step;
  logic [20:0] frequency_step;
  logic        first_measurement;
  logic        check_matches;

  always_comb begin
    result_timing   = word[7][30:25];
    power_expanded  = 21'({1'b1, word[7][20:16]}) << word[7][24:21];
    result_power    = power_expanded[20:5];
    merge_accepted  = word[0][VALID] && word[0][PENDING] && word[7][31] && merge_seen;

    main_tracked      = word[0][VALID] && word[0][TRACKED];
    main_age          = main_seen == 16'd0 ? 16'd0 : main_seen - 16'd1;
    main_measured_now = main_measured == 16'd1;
    main_sss_age      = main_check > 16'd255 ? 8'd255 : main_check[7:0];
    main_due          = main_sss_age >= cfg.sss_revisit;
    main_overdue      = {1'b0, main_sss_age} >= {cfg.sss_revisit, 1'b0};
    main_straddler    = main_tracked && word[0][PENDING] && !word[0][CARRIED] && main_tail
                        && !main_expire && reserved[word[0][12:8]];

    main_slot       = '0;
    main_slot_found = 1'b0;
    for (int slot = 31; slot >= 0; slot--) begin
      if (!reserved[slot] && !slot_used[slot]) begin
        main_slot       = 5'(slot);
        main_slot_found = 1'b1;
      end
    end

    main_load_now = word[1][27:12] <= LOAD_AHEAD;
    main_load = main_tracked && !main_expire && !main_straddler && main_position_ok
                && main_slot_found
                && (main_bucket > load_threshold
                    || (main_bucket == load_threshold && load_quota != 6'd0));

    main_power  = selected_peer_valid && selected_peer_index == job_entry
                  ? {word[3][15:0], 1'b0} : {1'b0, word[3][15:0]};

    check_matches = word[0][VALID] && word[0][TRACKED] && word[0][29:20] == arm_id;
  end

  always_comb begin
    compute_done   = 1'b0;
    compute_writes = '0;
    angle_start    = 1'b0;
    case (job_type)
      JOB_MERGE: begin
        if (compute_step == 3'd1) begin
          angle_start  = merge_accepted;
          compute_done = !merge_accepted;
        end else if (compute_step == 3'd7) begin
          compute_done   = 1'b1;
          compute_writes = 8'b1010_1111;
        end
      end
      JOB_MAIN: begin
        if (compute_step == 3'd3) begin
          compute_done   = 1'b1;
          compute_writes = word[0][VALID] ? 8'b0001_0001 : 8'b0000_0000;
        end
      end
      JOB_TARGET: begin
        compute_done = 1'b1;
      end
      JOB_COV: begin
        compute_done   = 1'b1;
        compute_writes = word[0][VALID] ? 8'b0000_0001 : 8'b0000_0000;
      end
      JOB_PEER_WRITE: begin
        compute_done   = 1'b1;
        compute_writes = 8'b1111_1111;
      end
      JOB_PEER_CLEAR: begin
        compute_done   = 1'b1;
        compute_writes = 8'b0000_0001;
      end
      JOB_REFRESH: begin
        compute_done   = 1'b1;
        compute_writes = job_flag ? 8'b0100_0010 : 8'b0100_0000;
      end
      JOB_CREATE: begin
        compute_done   = 1'b1;
        compute_writes = word[0][VALID] ? 8'b0000_0000 : 8'b1111_1111;
      end
      JOB_SSS_CREATE: begin
        compute_done   = 1'b1;
        compute_writes = 8'b1111_1111;
      end
      JOB_SSS_CHECK: begin
        compute_done = 1'b1;
        if (!check_matches) begin
          compute_writes = 8'b0000_0000;
        end else if (sss_result == arm_id || !word[0][MISMATCH]) begin
          compute_writes = 8'b0001_0001;
        end else begin
          compute_writes = 8'b0000_0001;
        end
      end
      JOB_SSS_MOVE: begin
        compute_done   = 1'b1;
        compute_writes = 8'b0100_0010;
      end
      default: begin
        compute_done   = 1'b1;
        compute_writes = word[0][VALID] && !word[0][TRACKED] ? 8'b0000_0001 : 8'b0000_0000;
      end
    endcase
  end

  // ---------------------------------------------------------------------------
  // Entry words
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (engine == ENGINE_READ && tag_valid[job_entry[5]][2]) begin
      word[tag_word[job_entry[5]][2]] <= read_data[job_entry[5]];
    end

    if (engine == ENGINE_COMPUTE) begin
      case (job_type)
        JOB_MERGE: begin
          case (compute_step)
            3'd0: begin
              merge_seen <= word[6][15:0] == occasion_count || word[6][15:0] == occasion_previous;
            end
            // The capture was taken at the integer index, so the error replaces the fraction
            3'd1: begin
              word[7][31]    <= 1'b0;
              move_later     <= $signed(result_timing) >= 6'sd8;
              move_earlier   <= $signed(result_timing) < -6'sd8;
              if ($signed(result_timing) >= 6'sd8) begin
                word[1][31:28] <= 4'(result_timing - 6'd16);
              end else if ($signed(result_timing) < -6'sd8) begin
                word[1][31:28] <= 4'(result_timing + 6'd16);
              end else begin
                word[1][31:28] <= result_timing[3:0];
              end
            end
            3'd2: begin
              subframe_carry  <= move_later && word[1][11:0] == LAST_INDEX;
              subframe_borrow <= move_earlier && word[1][11:0] == 12'd0;
              if (move_later) begin
                word[1][11:0] <= word[1][11:0] == LAST_INDEX ? 12'd0 : word[1][11:0] + 12'd1;
              end else if (move_earlier) begin
                word[1][11:0] <= word[1][11:0] == 12'd0 ? LAST_INDEX : word[1][11:0] - 12'd1;
              end
              power_step        <= 17'(result_power) - 17'(word[3][15:0]);
              first_measurement <= word[3][15:0] == 16'd0;
            end
            3'd3: begin
              if (subframe_carry) begin
                word[1][27:12] <= word[1][27:12] == period_last ? 16'd0 : word[1][27:12] + 16'd1;
              end else if (subframe_borrow) begin
                word[1][27:12] <= word[1][27:12] == 16'd0 ? period_last : word[1][27:12] - 16'd1;
              end
              word[3] <= {result_power, first_measurement
                                        ? result_power
                                        : word[3][15:0] + 16'(signed'(power_step) >>> 2)};
            end
            3'd4: begin
              if (angle_done) begin
                frequency_step <= angle - word[2][20:0];
              end
            end
            3'd5: begin
              if (first_measurement) begin
                frequency_step <= angle;
              end else begin
                frequency_step <= word[2][20:0] + 21'(signed'(frequency_step) >>> 1);
              end
              word[5] <= {16'h0, occasion_count};
            end
            3'd6: begin
              word[2] <= 32'(signed'(frequency_step));
            end
            default: begin
              word[0][18:17]   <= doppler_of(word[2][20:0]);
              word[0][PENDING] <= 1'b0;
              word[0][CARRIED] <= 1'b0;
            end
          endcase
        end

        JOB_MAIN: begin
          if (compute_step == 3'd0) begin
            main_seen        <= occasion_gap;
            main_tail        <= word[1][27:12] == period_last && word[1][11:0] >= TAIL_START;
            main_position_ok <= word[1][27:12] <= period_last && word[1][11:0] <= LAST_INDEX;
            for (int mode = 0; mode < 2; mode++) begin
              main_level[mode] <= priority_level(word[0][29:20], word[0][COVERAGE] && word[0][KNOWN],
                                                 mode[0]);
            end
          end else if (compute_step == 3'd1) begin
            main_measured <= occasion_gap;
            main_expire   <= main_seen > 16'(cfg.peer_timeout) || cfg.peer_timeout == 8'd0;
            main_age_field <= saturate7(main_age);
          end else if (compute_step == 3'd2) begin
            main_check  <= occasion_gap;
            main_bucket <= main_measured > 16'd7 ? 3'd7 : main_measured[2:0];
            for (int mode = 0; mode < 2; mode++) begin
              main_better[mode] <= !run_best_valid[mode] || main_level[mode] < run_best_level[mode]
                                   || (main_level[mode] == run_best_level[mode]
                                       && main_power > run_best_power[mode]);
            end
          end else begin
            word[0][VALID]   <= word[0][VALID] && !main_expire;
            word[0][PENDING] <= main_straddler || main_load;
            word[0][CARRIED] <= main_straddler;
            word[0][6:0]     <= main_age_field;
            if (main_load) begin
              word[0][12:8] <= main_slot;
            end
            word[4][15:0]    <= {5'd0, main_level[cfg.priority_mode], main_sss_age};
          end
        end

        JOB_COV: begin
          word[0][COVERAGE] <= job_flag;
          word[0][KNOWN]    <= 1'b1;
        end

        JOB_PEER_CLEAR: begin
          word[0] <= '0;
        end

        JOB_REFRESH: begin
          word[1] <= {4'h0, det_match_subframe, det_match_index};
          word[6] <= {16'h0, occasion_count};
        end

        JOB_SSS_CHECK: begin
          if (sss_result == arm_id) begin
            word[0][MISMATCH] <= 1'b0;
            word[4]           <= {occasion_count, 16'h0};
          end else if (word[0][MISMATCH]) begin
            word[0][VALID] <= 1'b0;
          end else begin
            word[0][MISMATCH] <= 1'b1;
            word[4]           <= {occasion_count - 16'(cfg.sss_revisit), 16'h0};
          end
        end

        JOB_SSS_MOVE: begin
          word[1] <= {4'h0, sss_candidate_subframe, sss_arm_index};
          word[6] <= {16'h0, occasion_count};
        end

        default: begin
          word[0] <= '0;
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Engine state machine
  // ---------------------------------------------------------------------------
  logic [5:0]  sweep_count;
  logic        job_finish;
  logic        scan_finish;
  logic        write_word0;
  logic        new_counted;

  assign sweep_entry = sweep_count;
  assign job_locked  = engine == ENGINE_READ || engine == ENGINE_COMPUTE || engine == ENGINE_WRITE;

  // Sequences advance in the same cycle as the engine returns to idle
  assign job_finish  = (engine == ENGINE_WRITE && write_mask == '0)
                       || (engine == ENGINE_COMPUTE && compute_done && compute_writes == '0)
                       || (engine == ENGINE_CLEAR && engine_go && sweep_count == 6'd63);
  assign scan_finish = engine == ENGINE_SCAN && scan_count == scan_length && scan_drain == 3'd6;
  assign write_word0 = engine == ENGINE_WRITE && write_mask != '0 && write_next == 3'd0
                       && engine_go;

  always_comb begin
    case (job_type)
      JOB_PEER_WRITE: new_counted = peer_wr_data[VALID] && peer_wr_data[TRACKED];
      JOB_CREATE:     new_counted = 1'b0;
      JOB_SSS_CREATE: new_counted = 1'b1;
      default:        new_counted = word[0][VALID] && word[0][TRACKED];
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      engine          <= ENGINE_SCRUB;
      job_type        <= JOB_MERGE;
      scan_type       <= SCAN_MATCH;
      job_entry       <= '0;
      job_flag        <= 1'b0;
      job_old_counted <= 1'b0;
      sweep_count     <= '0;
      table_ready     <= 1'b0;
      read_mask       <= '0;
      write_mask      <= '0;
      compute_step    <= '0;
      scan_count      <= '0;
      scan_drain      <= '0;
      tracked_count   <= '0;
    end else begin
      case (engine)
        ENGINE_SCRUB: begin
          if (engine_go) begin
            sweep_count <= sweep_count + 6'd1;
            if (sweep_count == 6'd63) begin
              engine      <= ENGINE_IDLE;
              table_ready <= 1'b1;
            end
          end
        end

        ENGINE_CLEAR: begin
          if (engine_go) begin
            sweep_count <= sweep_count + 6'd1;
            if (sweep_count == 6'd63) begin
              engine        <= ENGINE_IDLE;
              tracked_count <= '0;
            end
          end
        end

        ENGINE_IDLE: begin
          if (start_clear) begin
            engine      <= ENGINE_CLEAR;
            job_type    <= JOB_PEER_CLEAR;
            sweep_count <= '0;
          end else if (start_scan) begin
            engine     <= ENGINE_SCAN;
            scan_type  <= start_scan_type;
            scan_count <= '0;
            scan_drain <= '0;
          end else if (start_job) begin
            if (start_read_mask == '0) begin
              engine <= ENGINE_COMPUTE;
            end else begin
              engine <= ENGINE_READ;
            end
            job_type     <= start_job_type;
            job_entry    <= start_job_entry;
            job_flag     <= start_job_flag;
            read_mask    <= start_read_mask;
            write_mask   <= '0;
            compute_step <= '0;
          end
        end

        ENGINE_SCAN: begin
          if (scan_count != scan_length) begin
            if (engine_go) begin
              scan_count <= scan_count + 8'd1;
            end
          end else if (scan_drain == 3'd6) begin
            engine      <= ENGINE_IDLE;
          end else begin
            scan_drain <= scan_drain + 3'd1;
          end
        end

        ENGINE_READ: begin
          if (read_mask != '0) begin
            if (engine_go) begin
              read_mask[read_next] <= 1'b0;
            end
          end else if (!tags_busy) begin
            engine <= ENGINE_COMPUTE;
          end
        end

        ENGINE_COMPUTE: begin
          if (compute_step == 3'd0) begin
            job_old_counted <= word[0][VALID] && word[0][TRACKED];
          end
          if (compute_done) begin
            write_mask <= compute_writes;
            if (compute_writes == '0) begin
              engine     <= ENGINE_IDLE;
            end else begin
              engine <= ENGINE_WRITE;
            end
          end else if (!(job_type == JOB_MERGE && compute_step == 3'd4 && !angle_done)) begin
            compute_step <= compute_step + 3'd1;
          end
        end

        ENGINE_WRITE: begin
          if (write_mask != '0) begin
            if (engine_go) begin
              write_mask[write_next] <= 1'b0;
            end
          end else begin
            engine     <= ENGINE_IDLE;
          end
          if (write_word0) begin
            tracked_count <= tracked_count + 7'(new_counted) - 7'(job_old_counted);
          end
        end

        default: begin
          engine <= ENGINE_IDLE;
        end
      endcase
    end
  end

  assign tracked_peers = {1'b0, tracked_count};
  assign peer_wr_next  = engine == ENGINE_WRITE && job_type == JOB_PEER_WRITE && write_mask != '0
                         && engine_go;

  // ---------------------------------------------------------------------------
  // Rollover
  // ---------------------------------------------------------------------------
  logic [15:0] next_start_subframe;
  logic [5:0]  free_slots;
  logic [6:0]  threshold_next;
  logic        main_effects;

  assign free_slots     = 6'd32 - reserved_count;
  assign threshold_next = threshold_sum + histogram[threshold_step];
  assign main_effects   = engine == ENGINE_COMPUTE && job_type == JOB_MAIN && compute_step == 3'd3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      roll_phase            <= ROLL_IDLE;
      occasion_count        <= '0;
      occasion_previous     <= 16'hFFFF;
      start_subframe        <= '0;
      previous_start        <= '0;
      ending_subframe       <= '0;
      roll_entry            <= '0;
      reserved              <= '0;
      reserved_count        <= '0;
      slot_used             <= '0;
      threshold_step        <= '0;
      threshold_sum         <= '0;
      threshold_found       <= 1'b0;
      load_threshold        <= '0;
      load_quota            <= '0;
      remeasured_count      <= '0;
      missed_count          <= '0;
      for (int mode = 0; mode < 2; mode++) begin
        run_best_valid[mode]     <= 1'b0;
        run_best_index[mode]     <= '0;
        run_best_level[mode]     <= '0;
        run_best_power[mode]     <= '0;
        run_best_position[mode]  <= '0;
        run_best_frequency[mode] <= '0;
        ranked_valid[mode]       <= 1'b0;
        ranked_index[mode]       <= '0;
        ranked_level[mode]       <= '0;
        ranked_position[mode]    <= '0;
        ranked_frequency[mode]   <= '0;
      end
      next_start_subframe   <= '0;
      new_after_entry       <= '0;
      new_first_entry       <= '0;
      recheck_entry         <= '0;
      recheck_age           <= '0;
      recheck_overdue       <= 1'b0;
      new_after_valid       <= 1'b0;
      new_first_valid       <= 1'b0;
      new_pointer           <= '0;
      recheck_valid         <= 1'b0;
      target_fetch_entry    <= '0;
      target_fetch_recheck  <= 1'b0;
      cap_clear             <= 1'b0;
      occasion_report_valid <= 1'b0;
      last_was_match        <= 1'b0;
      for (int bucket = 0; bucket < 8; bucket++) begin
        histogram[bucket] <= '0;
      end
    end else begin
      cap_clear             <= 1'b0;
      occasion_report_valid <= 1'b0;

      if (start_scan && start_scan_type == SCAN_MATCH) begin
        last_was_match <= 1'b1;
      end else if (take_main) begin
        last_was_match <= 1'b0;
      end

      case (roll_phase)
        ROLL_IDLE: begin
          if (occasion_start && table_ready) begin
            roll_phase          <= ROLL_DRAIN;
            next_start_subframe <= occasion_subframe;
          end
        end

        ROLL_DRAIN: begin
          if (engine == ENGINE_IDLE && !fresh_any) begin
            roll_phase      <= ROLL_PREPASS;
            occasion_count  <= occasion_count + 16'd1;
            occasion_previous <= occasion_count;
            ending_subframe <= start_subframe;
            start_subframe  <= next_start_subframe;
            previous_start  <= next_start_subframe - cfg.occasion_period;
            reserved        <= '0;
            reserved_count  <= '0;
            for (int bucket = 0; bucket < 8; bucket++) begin
              histogram[bucket] <= '0;
            end
          end
        end

        ROLL_PREPASS: begin
          if (scanned_valid && scan_type == SCAN_PREPASS) begin
            if (scanned_eligible) begin
              histogram[scanned_bucket] <= histogram[scanned_bucket] + 7'd1;
            end
            if (scanned_straddler && !reserved[scanned_slot]) begin
              reserved[scanned_slot] <= 1'b1;
              reserved_count      <= reserved_count + 6'd1;
            end
          end
          if (scan_finish && scan_type == SCAN_PREPASS) begin
            roll_phase      <= ROLL_THRESHOLD;
            threshold_step  <= 3'd7;
            threshold_sum   <= '0;
            threshold_found <= 1'b0;
          end
        end

        // Oldest measurements first: the bucket where the slots run out gets a quota
        ROLL_THRESHOLD: begin
          threshold_sum  <= threshold_next;
          threshold_step <= threshold_step - 3'd1;
          if (!threshold_found && threshold_next >= 7'(free_slots)) begin
            threshold_found <= 1'b1;
            load_threshold  <= threshold_step;
            load_quota      <= free_slots - 6'(threshold_sum);
          end
          if (threshold_step == 3'd0) begin
            if (!threshold_found && threshold_next < 7'(free_slots)) begin
              load_threshold <= 3'd0;
              load_quota     <= free_slots;
            end
            roll_phase       <= ROLL_MAIN;
            roll_entry       <= '0;
            slot_used        <= '0;
            cap_clear        <= reserved_count == 6'd0;
            remeasured_count <= '0;
            missed_count     <= '0;
            for (int mode = 0; mode < 2; mode++) begin
              run_best_valid[mode] <= 1'b0;
            end
            new_after_valid  <= 1'b0;
            new_first_valid  <= 1'b0;
            recheck_valid    <= 1'b0;
          end
        end

        ROLL_MAIN: begin
          if (main_effects) begin
            if (main_load) begin
              slot_used[main_slot] <= 1'b1;
              if (main_bucket == load_threshold && load_quota != 6'd0) begin
                load_quota <= load_quota - 6'd1;
              end
            end
            if (main_tracked && main_measured_now && remeasured_count != 6'd63) begin
              remeasured_count <= remeasured_count + 6'd1;
            end
            if (main_tracked && word[0][PENDING] && !main_straddler && missed_count != 6'd63) begin
              missed_count <= missed_count + 6'd1;
            end
            for (int mode = 0; mode < 2; mode++) begin
              if (main_tracked && !main_expire && main_better[mode]) begin
                run_best_valid[mode]     <= 1'b1;
                run_best_index[mode]     <= job_entry;
                run_best_level[mode]     <= main_level[mode];
                run_best_power[mode]     <= main_power;
                run_best_position[mode]  <= word[1][27:0];
                run_best_frequency[mode] <= word[2][20:0];
              end
            end
            if (word[0][VALID] && !word[0][TRACKED] && !main_expire) begin
              if (!new_first_valid) begin
                new_first_valid <= 1'b1;
                new_first_entry <= job_entry;
              end
              if (!new_after_valid && job_entry > new_pointer) begin
                new_after_valid <= 1'b1;
                new_after_entry <= job_entry;
              end
            end
            if (main_tracked && !main_expire && main_due
                && (!recheck_valid || main_sss_age > recheck_age)) begin
              recheck_valid   <= 1'b1;
              recheck_entry   <= job_entry;
              recheck_age     <= main_sss_age;
              recheck_overdue <= main_overdue;
            end
          end
          if (job_finish && job_type == JOB_MAIN) begin
            roll_entry <= roll_entry + 6'd1;
            if (roll_entry == 6'd63) begin
              occasion_report_valid <= 1'b1;
              for (int mode = 0; mode < 2; mode++) begin
                ranked_valid[mode]     <= run_best_valid[mode];
                ranked_index[mode]     <= run_best_index[mode];
                ranked_level[mode]     <= run_best_level[mode];
                ranked_position[mode]  <= run_best_position[mode];
                ranked_frequency[mode] <= run_best_frequency[mode];
              end
              roll_phase            <= ROLL_TARGET;
              if (recheck_valid && recheck_overdue) begin
                target_fetch_entry   <= recheck_entry;
                target_fetch_recheck <= 1'b1;
              end else if (new_after_valid) begin
                target_fetch_entry   <= new_after_entry;
                target_fetch_recheck <= 1'b0;
                new_pointer          <= new_after_entry;
              end else if (new_first_valid) begin
                target_fetch_entry   <= new_first_entry;
                target_fetch_recheck <= 1'b0;
                new_pointer          <= new_first_entry;
              end else if (recheck_valid) begin
                target_fetch_entry   <= recheck_entry;
                target_fetch_recheck <= 1'b1;
              end else begin
                roll_phase <= ROLL_IDLE;
              end
            end
          end
        end

        ROLL_TARGET: begin
          if (job_finish && job_type == JOB_TARGET) begin
            roll_phase <= ROLL_IDLE;
          end
        end

        default: begin
          roll_phase <= ROLL_IDLE;
        end
      endcase

      // Writes of a published best entry outside the sweep withdraw it
      for (int mode = 0; mode < 2; mode++) begin
        if (write_word0 && ranked_valid[mode] && job_entry == ranked_index[mode] && job_type != JOB_MAIN
            && (!new_counted || job_type == JOB_PEER_WRITE)) begin
          ranked_valid[mode] <= 1'b0;
        end
        if (engine == ENGINE_CLEAR) begin
          ranked_valid[mode] <= 1'b0;
        end
      end
    end
  end

  assign occasion_report = {ending_subframe, remeasured_count, missed_count};

  // ---------------------------------------------------------------------------
  // Capture loads and PEER reports
  // ---------------------------------------------------------------------------
  // Loads come from the rollover sweep for the first subframes of the period and from the
  // subframe scans for the rest. A scan sends again the loads it sent a subframe earlier,
  // which is harmless because none of them has begun to capture.
  logic        arrival_load;

  assign arrival_load = arrival_valid && scan_type == SCAN_LOAD && arrival_word0[VALID]
                        && arrival_word0[TRACKED] && arrival_word0[PENDING]
                        && arrival_data[27:12] > load_horizon_start
                        && arrival_data[27:12] <= load_horizon_end;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cap_load_valid     <= 1'b0;
      load_scan_pending  <= 1'b0;
      load_horizon_start <= '0;
      load_horizon_end   <= '0;
    end else begin
      cap_load_valid <= (main_effects && main_load && main_load_now) || arrival_load;

      if (tb_tick && tb_index == 12'd0 && cfg.occasion_period > LOAD_AHEAD + 16'd1) begin
        load_scan_pending <= 1'b1;
      end else if (start_scan && start_scan_type == SCAN_LOAD) begin
        load_scan_pending  <= 1'b0;
        load_horizon_start <= timebase[27:12] - start_subframe;
        load_horizon_end   <= timebase[27:12] - start_subframe + LOAD_AHEAD;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (main_effects) begin
      cap_load_slot     <= {1'b0, main_slot};
      cap_load_peer     <= job_entry;
      cap_load_seq      <= word[0][SEQUENCE];
      cap_load_doppler  <= word[0][18:17];
      cap_load_subframe <= start_subframe + word[1][27:12];
      cap_load_index    <= word[1][11:0];
    end else if (arrival_load) begin
      cap_load_slot     <= {1'b0, arrival_word0[12:8]};
      cap_load_peer     <= arrival_entry;
      cap_load_seq      <= arrival_word0[SEQUENCE];
      cap_load_doppler  <= arrival_word0[18:17];
      cap_load_subframe <= start_subframe + arrival_data[27:12];
      cap_load_index    <= arrival_data[11:0];
    end
  end

  assign peer_report_valid = main_effects && main_tracked && main_measured_now && cfg.peer_reports;
  assign peer_report       = {job_entry, word[0][29:20], {{6{result_timing[5]}}, result_timing},
                              word[2][20:5], word[3][15:0]};

  // ---------------------------------------------------------------------------
  // Target fetch
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      target_valid <= 1'b0;
      target_armed <= 1'b0;
    end else begin
      if (engine == ENGINE_COMPUTE && job_type == JOB_TARGET) begin
        target_valid <= word[0][VALID] && word[0][TRACKED] == job_flag;
        target_armed <= 1'b0;
      end else if (roll_phase == ROLL_MAIN && job_finish && job_type == JOB_MAIN
                   && roll_entry == 6'd63 && !recheck_valid && !new_after_valid
                   && !new_first_valid) begin
        target_valid <= 1'b0;
      end else if (arm_now) begin
        target_armed <= 1'b1;
      end
    end
  end

  // The target's subframes are summed a cycle after the fetch, so a detection in that
  // cycle is not compared
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      target_settled <= 1'b0;
    end else begin
      target_settled <= !(engine == ENGINE_COMPUTE && job_type == JOB_TARGET);
    end
  end

  always_ff @(posedge clk) begin
    if (engine == ENGINE_COMPUTE && job_type == JOB_TARGET) begin
      target_recheck  <= job_flag;
      target_entry    <= job_entry;
      target_id       <= word[0][29:20];
      target_seq      <= word[0][SEQUENCE];
      target_subframe <= word[1][27:12];
      target_before   <= word[1][27:12] == 16'd0 ? period_last : word[1][27:12] - 16'd1;
      target_after    <= word[1][27:12] == period_last ? 16'd0 : word[1][27:12] + 16'd1;
      target_index    <= word[1][11:0];
    end

    // Target subframes in this period and the one before
    target_same[0]      <= start_subframe + target_subframe;
    target_same[1]      <= previous_start + target_subframe;
    target_preceding[0] <= start_subframe + target_before;
    target_preceding[1] <= previous_start + target_before;
    target_following[0] <= start_subframe + target_after;
    target_following[1] <= previous_start + target_after;
  end

  // ---------------------------------------------------------------------------
  // Match sequence
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      match_active         <= 1'b0;
      match_count          <= '0;
      match_next           <= '0;
      match_free           <= 1'b0;
      match_create_pending <= 1'b0;
    end else begin
      if (queue_pop) begin
        match_count          <= '0;
        match_next           <= '0;
        match_free           <= 1'b0;
        match_create_pending <= 1'b0;
      end
      if (scanned_valid && scan_type == SCAN_MATCH) begin
        if (scanned_word0[VALID] && scanned_word0[SEQUENCE] == det_match_seq && scanned_near
            && det_match_in_period && match_count != 3'(MATCH_LIMIT)) begin
          match_count <= match_count + 3'd1;
        end
        if (!scanned_word0[VALID] && !match_free) begin
          match_free <= 1'b1;
        end
      end
      if (scan_finish && scan_type == SCAN_MATCH) begin
        match_active         <= 1'b1;
        match_create_pending <= match_count == 3'd0 && match_free && det_match_in_period;
      end
      if (take_match_job && start_job_type == JOB_REFRESH) begin
        match_next <= match_next + 3'd1;
      end
      if (take_match_job && start_job_type == JOB_CREATE) begin
        match_create_pending <= 1'b0;
      end
      if (match_active && match_next >= match_count && !match_create_pending) begin
        match_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      det_match_seq     <= queue_head[30];
      det_match_doppler <= queue_head[29:28];
      det_match_raw     <= queue_head[27:12];
      det_match_index   <= queue_head[11:0];
    end
    det_match_offset    <= det_match_raw - start_subframe;
    det_match_subframe  <= det_match_offset > period_last
                           ? det_match_offset + cfg.occasion_period : det_match_offset;
    det_match_in_period <= det_match_subframe <= period_last;
    det_match_preceding <= det_match_subframe == 16'd0 ? period_last : det_match_subframe - 16'd1;
    det_match_following <= det_match_subframe == period_last ? 16'd0 : det_match_subframe + 16'd1;
    if (scanned_valid && scan_type == SCAN_MATCH) begin
      if (scanned_word0[VALID] && scanned_word0[SEQUENCE] == det_match_seq && scanned_near
          && match_count != 3'(MATCH_LIMIT)) begin
        match_entry[match_count[1:0]]   <= scanned_entry;
        match_tracked[match_count[1:0]] <= scanned_word0[TRACKED];
      end
      if (!scanned_word0[VALID] && !match_free) begin
        match_free_entry <= scanned_entry;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // S-SSS result sequence
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sss_state        <= SSS_IDLE;
      sss_duplicate    <= 1'b0;
      sss_free         <= 1'b0;
      sss_target_open  <= 1'b0;
      sss_first_valid  <= 1'b0;
      sss_second_valid <= 1'b0;
      sss_create_after <= 1'b0;
      sss_first_job    <= JOB_SSS_CREATE;
      sss_first_entry  <= '0;
      sss_second_job   <= JOB_SSS_CREATE;
      sss_second_entry <= '0;
    end else begin
      case (sss_state)
        SSS_IDLE: begin
          if (sss_done && arm_waiting) begin
            sss_state       <= SSS_SCAN;
            sss_duplicate   <= 1'b0;
            sss_free        <= 1'b0;
            sss_target_open <= 1'b0;
          end
        end

        SSS_SCAN: begin
          if (scanned_valid && scan_type == SCAN_SSS) begin
            if (scanned_word0[VALID] && scanned_word0[TRACKED]
                && scanned_word0[29:20] == sss_result
                && !sss_duplicate) begin
              sss_duplicate <= 1'b1;
            end
            if (!scanned_word0[VALID] && !sss_free) begin
              sss_free <= 1'b1;
            end
            if (scanned_entry == arm_entry) begin
              sss_target_open <= scanned_word0[VALID] && !scanned_word0[TRACKED];
            end
          end
          if (scan_finish && scan_type == SCAN_SSS) begin
            sss_state        <= SSS_FIRST;
            sss_create_after <= 1'b0;
            if (!arm_recheck) begin
              sss_first_valid  <= sss_duplicate || sss_target_open || sss_free;
              if (sss_duplicate) begin
                sss_first_job <= JOB_SSS_MOVE;
              end else begin
                sss_first_job <= JOB_SSS_CREATE;
              end
              sss_first_entry  <= sss_duplicate ? sss_duplicate_entry
                                  : sss_target_open ? arm_entry : sss_free_entry;
              sss_second_valid <= sss_duplicate;
              sss_second_job   <= JOB_SSS_DELETE;
              sss_second_entry <= arm_entry;
            end else begin
              sss_first_valid  <= 1'b1;
              sss_first_job    <= JOB_SSS_CHECK;
              sss_first_entry  <= arm_entry;
              sss_second_valid <= sss_result != arm_id && !sss_duplicate && sss_free;
              sss_second_job   <= JOB_SSS_CREATE;
              sss_second_entry <= sss_free_entry;
            end
          end
        end

        SSS_FIRST: begin
          if (!sss_first_valid) begin
            sss_state <= SSS_IDLE;
          end
          if (engine == ENGINE_COMPUTE && job_type == JOB_SSS_CHECK) begin
            sss_create_after <= check_matches && sss_result != arm_id && !word[0][MISMATCH];
          end
          if (job_finish && (job_type == JOB_SSS_MOVE || job_type == JOB_SSS_CREATE
                             || job_type == JOB_SSS_CHECK)) begin
            if (sss_second_valid && (!arm_recheck || sss_create_after)) begin
              sss_state <= SSS_SECOND;
            end else begin
              sss_state <= SSS_IDLE;
            end
          end
        end

        SSS_SECOND: begin
          if (job_finish && (job_type == JOB_SSS_DELETE || job_type == JOB_SSS_CREATE)) begin
            sss_state <= SSS_IDLE;
          end
        end

        default: begin
          sss_state <= SSS_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (sss_state == SSS_IDLE && sss_done && arm_waiting) begin
      sss_result        <= sss_id;
      sss_candidate_sum <= arm_subframe + {{14{arm_step[1]}}, arm_step};
    end
    if (sss_state == SSS_SCAN) begin
      if (arm_step == 2'b01 && arm_subframe == period_last) begin
        sss_candidate_subframe <= 16'd0;
      end else if (arm_step == 2'b11 && arm_subframe == 16'd0) begin
        sss_candidate_subframe <= period_last;
      end else begin
        sss_candidate_subframe <= sss_candidate_sum;
      end
    end
    if (sss_state == SSS_SCAN && scanned_valid && scan_type == SCAN_SSS) begin
      if (scanned_word0[VALID] && scanned_word0[TRACKED] && scanned_word0[29:20] == sss_result
          && !sss_duplicate) begin
        sss_duplicate_entry <= scanned_entry;
      end
      if (!scanned_word0[VALID] && !sss_free) begin
        sss_free_entry <= scanned_entry;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Coverage records and command requests
  // ---------------------------------------------------------------------------
  // Records with a failed CRC are taken and dropped at once
  assign cov_record_taken = cov_record_valid && !cov_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cov_pending   <= 1'b0;
      write_pending <= 1'b0;
      clear_pending <= 1'b0;
      peer_wr_done  <= 1'b0;
      peer_clr_done <= 1'b0;
    end else begin
      if (cov_record_taken) begin
        cov_pending <= cov_record_crc_ok;
      end else if (take_cov) begin
        cov_pending <= 1'b0;
      end

      if (peer_wr_req) begin
        write_pending <= 1'b1;
      end else if (take_write) begin
        write_pending <= 1'b0;
      end

      if (peer_clr_req) begin
        clear_pending <= 1'b1;
      end else if (take_clear) begin
        clear_pending <= 1'b0;
      end

      peer_wr_done  <= job_finish && job_type == JOB_PEER_WRITE;
      peer_clr_done <= job_finish && job_type == JOB_PEER_CLEAR;
    end
  end

  always_ff @(posedge clk) begin
    if (cov_record_taken) begin
      cov_entry <= cov_record_peer;
      cov_flag  <= cov_record_in_coverage;
    end
  end

  // ---------------------------------------------------------------------------
  // Read-back copy on port 1
  // ---------------------------------------------------------------------------
  // All eight words are read in consecutive cycles, so no manager write can fall
  // between them, and the copy never waits for the report stream
  logic       copy_issue;
  logic [5:0] copy_issue_entry;
  logic [2:0] copy_issue_word;

  assign copy_start       = copy_pending && !copy_active
                            && !(job_locked && job_entry == peer_rd_index);
  assign copy_issue       = copy_start || copy_active;
  assign copy_issue_entry = copy_start ? peer_rd_index : copy_index;
  assign copy_issue_word  = copy_start ? 3'd0 : copy_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      copy_pending <= 1'b0;
      copy_active  <= 1'b0;
      copy_index   <= '0;
      copy_word    <= '0;
      p1_enable[0] <= 1'b0;
      p1_enable[1] <= 1'b0;
      for (int stage = 0; stage < 3; stage++) begin
        copy_tag_valid[stage] <= 1'b0;
      end
    end else begin
      if (peer_rd_req) begin
        copy_pending <= 1'b1;
      end else if (copy_start) begin
        copy_pending <= 1'b0;
      end
      if (copy_start) begin
        copy_active <= 1'b1;
        copy_index  <= peer_rd_index;
        copy_word   <= 3'd1;
      end else if (copy_active) begin
        copy_word <= copy_word + 3'd1;
        if (copy_word == 3'd7) begin
          copy_active <= 1'b0;
        end
      end
      p1_enable[0]      <= copy_issue && !copy_issue_entry[5];
      p1_enable[1]      <= copy_issue && copy_issue_entry[5];
      copy_tag_valid[0] <= copy_issue;
      copy_tag_valid[1] <= copy_tag_valid[0];
      copy_tag_valid[2] <= copy_tag_valid[1];
    end
  end

  always_ff @(posedge clk) begin
    p1_address        <= {copy_issue_entry[4:0], copy_issue_word};
    copy_tag_word[0]  <= copy_issue_word;
    copy_tag_macro[0] <= copy_issue_entry[5];
    copy_tag_word[1]  <= copy_tag_word[0];
    copy_tag_macro[1] <= copy_tag_macro[0];
    copy_tag_word[2]  <= copy_tag_word[1];
    copy_tag_macro[2] <= copy_tag_macro[1];
    copy_data         <= p1_read_data[copy_tag_macro[1]];
  end

  assign peer_rd_valid = copy_tag_valid[2];
  assign peer_rd_word  = copy_tag_word[2];
  assign peer_rd_data  = copy_data;

endmodule
