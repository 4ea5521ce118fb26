// ============================================================================
// slss_correlator_bank.sv
// Sample window, correlator lanes, peak detector and capture table
// ============================================================================

module slss_correlator_bank #(
  parameter int LANES       = slss_pkg::LANES,
  parameter int TRACK_LANES = (LANES > slss_pkg::SEARCH_LANES) ? LANES - slss_pkg::SEARCH_LANES : 1
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  slss_pkg::config_t             cfg,

  input  logic [1:0]                    rot_valid,
  input  logic [1:0][11:0]              rot_index,
  input  logic [1:0][15:0]              rot_i,
  input  logic [1:0][15:0]              rot_q,
  input  logic [1:0]                    rot_sof,
  input  logic [1:0]                    rx_held,

  output logic                          tb_tick,
  output logic [15:0]                   tb_lag,
  output logic [15:0]                   tb_subframe,
  output logic [11:0]                   tb_index,
  output logic                          ring_wr_valid,
  output logic [31:0]                   ring_wr_a,
  output logic [31:0]                   ring_wr_b,
  output logic [1:0]                    ring_wr_present,
  output logic [1:0]                    ant_dropped,
  output logic [1:0]                    ant_enabled,
  output logic [1:0]                    ant_full,
  output logic [31:0]                   lags_done,
  output logic [31:0]                   lag_busy,
  output logic [31:0]                   samples_in,

  input  logic [TRACK_LANES-1:0][3:0]   track_hyp,
  output logic                          track_valid,
  output logic [TRACK_LANES-1:0][12:0]  track_i,
  output logic [TRACK_LANES-1:0][12:0]  track_q,

  output logic                          det_valid,
  output logic                          det_seq,
  output logic [1:0]                    det_doppler,
  output logic [1:0]                    det_present,
  output logic [15:0]                   det_subframe,
  output logic [11:0]                   det_index,
  output logic [26:0]                   det_metric,
  output logic                          pair_valid,
  output logic                          pair_seq,
  output logic [1:0]                    pair_doppler,
  output logic [1:0]                    pair_present,
  output logic [15:0]                   pair_subframe,
  output logic [11:0]                   pair_index,
  output logic [15:0]                   pair_lag,
  output logic [15:0]                   pair_freq_re,
  output logic [15:0]                   pair_freq_im,

  input  logic                          cap_clear,
  input  logic                          cap_load_valid,
  input  logic [5:0]                    cap_load_slot,
  input  logic [5:0]                    cap_load_peer,
  input  logic                          cap_load_seq,
  input  logic [1:0]                    cap_load_doppler,
  input  logic [15:0]                   cap_load_subframe,
  input  logic [11:0]                   cap_load_index,
  output logic                          cap_res_valid,
  output logic [5:0]                    cap_res_peer,
  output logic [15:0]                   cap_res_early,
  output logic [15:0]                   cap_res_prompt,
  output logic [15:0]                   cap_res_late,
  output logic [15:0]                   cap_res_freq_re,
  output logic [15:0]                   cap_res_freq_im
);

  localparam int GROUPS = (LANES + 3) / 4;

  if (LANES < 16 || LANES > 24) begin : g_lanes_check
    $fatal(1, "LANES must lie in 16..24, one search hypothesis per lane and lag");
  end

  // --------------------------------------------------------------------------
  // Sample window and reference
  // --------------------------------------------------------------------------

  logic               row_valid;
  logic               row_first;
  logic               row_last;
  logic [1:0][63:0]   row_samples;
  logic [3:0]         reference_row;
  logic [7:0][15:0]   row_taps;
  logic [15:0]        slot_lag;
  logic [15:0]        slot_subframe;
  logic [11:0]        slot_index;
  logic [1:0]         slot_present;
  logic [1:0][15:0]   slot_energy;

  slss_sample_window u_window (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .cfg             (cfg),
    .rot_valid       (rot_valid),
    .rot_index       (rot_index),
    .rot_i           (rot_i),
    .rot_q           (rot_q),
    .rot_sof         (rot_sof),
    .rx_held         (rx_held),
    .tb_tick         (tb_tick),
    .tb_lag          (tb_lag),
    .tb_subframe     (tb_subframe),
    .tb_index        (tb_index),
    .ring_wr_valid   (ring_wr_valid),
    .ring_wr_a       (ring_wr_a),
    .ring_wr_b       (ring_wr_b),
    .ring_wr_present (ring_wr_present),
    .ant_dropped     (ant_dropped),
    .ant_enabled     (ant_enabled),
    .ant_full        (ant_full),
    .lags_done       (lags_done),
    .lag_busy        (lag_busy),
    .samples_in      (samples_in),
    .row_valid       (row_valid),
    .row_first       (row_first),
    .row_last        (row_last),
    .row_samples     (row_samples),
    .reference_row   (reference_row),
    .slot_lag        (slot_lag),
    .slot_subframe   (slot_subframe),
    .slot_index      (slot_index),
    .slot_present    (slot_present),
    .slot_energy     (slot_energy)
  );

  slss_spss_reference u_reference (
    .clk           (clk),
    .reference_row (reference_row),
    .row_taps      (row_taps)
  );

  // --------------------------------------------------------------------------
  // Group broadcast registers
  // --------------------------------------------------------------------------

  // A search group is four lanes of one sequence and antenna, so it keeps
  // only that antenna's row and that sequence's four references.
  logic [GROUPS-1:0]              group_valid;
  logic [GROUPS-1:0]              group_first;
  logic [GROUPS-1:0]              group_last;
  logic [GROUPS-1:0][1:0][63:0]   group_samples;
  logic [GROUPS-1:0][7:0][15:0]   group_taps;

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic flag_valid;
    logic flag_first;
    logic flag_last;

    // Row flags
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        flag_valid <= 1'b0;
        flag_first <= 1'b0;
        flag_last  <= 1'b0;
      end else begin
        flag_valid <= row_valid;
        flag_first <= row_first;
        flag_last  <= row_last;
      end
    end

    assign group_valid[g] = flag_valid;
    assign group_first[g] = flag_first;
    assign group_last[g]  = flag_last;

    if (4 * g < slss_pkg::SEARCH_LANES) begin : g_search
      localparam int ANTENNA  = g & 1;
      localparam int SEQUENCE = (g >> 1) & 1;

      logic [63:0]      samples;
      logic [3:0][15:0] taps;

      always_ff @(posedge clk) begin
        samples <= row_samples[ANTENNA];
        taps    <= row_taps[4*SEQUENCE +: 4];
      end

      assign group_samples[g][ANTENNA]           = samples;
      assign group_samples[g][1-ANTENNA]         = '0;
      assign group_taps[g][4*SEQUENCE +: 4]      = taps;
      assign group_taps[g][4*(1-SEQUENCE) +: 4]  = '0;
    end else begin : g_track
      logic [1:0][63:0] samples;
      logic [7:0][15:0] taps;

      always_ff @(posedge clk) begin
        samples <= row_samples;
        taps    <= row_taps;
      end

      assign group_samples[g] = samples;
      assign group_taps[g]    = taps;
    end
  end

  // --------------------------------------------------------------------------
  // Lanes
  // --------------------------------------------------------------------------

  logic [LANES-1:0]       lane_valid;
  logic                   res_valid;
  logic [15:0]            res_lag;
  logic [15:0]            res_subframe;
  logic [11:0]            res_index;
  logic [1:0]             res_present;
  logic [LANES-1:0][12:0] res_i;
  logic [LANES-1:0][12:0] res_q;
  logic [1:0][15:0]       res_energy;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic [3:0] hypothesis;

    // Search lanes take their hypothesis from LANE
    if (l < slss_pkg::SEARCH_LANES) begin : g_fixed
      assign hypothesis = '0;
    end else begin : g_tracked
      assign hypothesis = track_hyp[l-slss_pkg::SEARCH_LANES];
    end

    slss_corr_lane #(.LANE(l)) u_lane (
      .clk          (clk),
      .rst_n        (rst_n),
      .row_valid    (group_valid[l/4]),
      .row_first    (group_first[l/4]),
      .row_last     (group_last[l/4]),
      .row_samples  (group_samples[l/4]),
      .row_taps     (group_taps[l/4]),
      .hypothesis   (hypothesis),
      .result_valid (lane_valid[l]),
      .result_i     (res_i[l]),
      .result_q     (res_q[l])
    );
  end

  // --------------------------------------------------------------------------
  // Result tag
  // --------------------------------------------------------------------------

  // The slot tag is taken at the last row. Tracking lanes register their
  // selection first, so their results follow the search lanes by a cycle
  // and carry their own valid.
  always_ff @(posedge clk) begin
    if (row_last) begin
      res_lag      <= slot_lag;
      res_subframe <= slot_subframe;
      res_index    <= slot_index;
      res_present  <= slot_present;
      res_energy   <= slot_energy;
    end
  end

  assign res_valid = lane_valid[0];

  if (LANES > slss_pkg::SEARCH_LANES) begin : g_track_out
    assign track_valid = lane_valid[LANES-1];
    assign track_i     = res_i[LANES-1:slss_pkg::SEARCH_LANES];
    assign track_q     = res_q[LANES-1:slss_pkg::SEARCH_LANES];
  end else begin : g_no_track
    assign track_valid = 1'b0;
    assign track_i     = '0;
    assign track_q     = '0;
  end

  // --------------------------------------------------------------------------
  // Peak detector and capture table
  // --------------------------------------------------------------------------

  logic               lag_valid;
  logic [15:0]        lag_number;
  logic [7:0][15:0]   lag_power;
  logic [7:0][23:0]   lag_mantissa;

  slss_peak_detector u_detector (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .cfg           (cfg),
    .res_valid     (res_valid),
    .res_lag       (res_lag),
    .res_subframe  (res_subframe),
    .res_index     (res_index),
    .res_present   (res_present),
    .res_i         (res_i[slss_pkg::SEARCH_LANES-1:0]),
    .res_q         (res_q[slss_pkg::SEARCH_LANES-1:0]),
    .res_energy    (res_energy),
    .lag_valid     (lag_valid),
    .lag_number    (lag_number),
    .lag_power     (lag_power),
    .lag_mantissa  (lag_mantissa),
    .det_valid     (det_valid),
    .det_seq       (det_seq),
    .det_doppler   (det_doppler),
    .det_present   (det_present),
    .det_subframe  (det_subframe),
    .det_index     (det_index),
    .det_metric    (det_metric),
    .pair_valid    (pair_valid),
    .pair_seq      (pair_seq),
    .pair_doppler  (pair_doppler),
    .pair_present  (pair_present),
    .pair_subframe (pair_subframe),
    .pair_index    (pair_index),
    .pair_lag      (pair_lag),
    .pair_freq_re  (pair_freq_re),
    .pair_freq_im  (pair_freq_im)
  );

  slss_peer_capture #(.LANE_COUNT(LANES)) u_capture (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .tb_lag            (tb_lag),
    .tb_subframe       (tb_subframe),
    .tb_index          (tb_index),
    .lag_valid         (lag_valid),
    .lag_number        (lag_number),
    .lag_power         (lag_power),
    .lag_mantissa      (lag_mantissa),
    .cap_clear         (cap_clear),
    .cap_load_valid    (cap_load_valid),
    .cap_load_slot     (cap_load_slot),
    .cap_load_peer     (cap_load_peer),
    .cap_load_seq      (cap_load_seq),
    .cap_load_doppler  (cap_load_doppler),
    .cap_load_subframe (cap_load_subframe),
    .cap_load_index    (cap_load_index),
    .cap_res_valid     (cap_res_valid),
    .cap_res_peer      (cap_res_peer),
    .cap_res_early     (cap_res_early),
    .cap_res_prompt    (cap_res_prompt),
    .cap_res_late      (cap_res_late),
    .cap_res_freq_re   (cap_res_freq_re),
    .cap_res_freq_im   (cap_res_freq_im)
  );

endmodule
