// ============================================================================
// slss_peak_detector.sv
// Hypothesis power, local maximum and S-PSS pairing
// ============================================================================

module slss_peak_detector
  import slss_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,
  input  config_t                         cfg,

  input  logic                            res_valid,
  input  logic [15:0]                     res_lag,
  input  logic [15:0]                     res_subframe,
  input  logic [11:0]                     res_index,
  input  logic [1:0]                      res_present,
  input  logic [SEARCH_LANES-1:0][12:0]   res_i,
  input  logic [SEARCH_LANES-1:0][12:0]   res_q,
  input  logic [1:0][15:0]                res_energy,

  output logic                            lag_valid,
  output logic [15:0]                     lag_number,
  output logic [7:0][15:0]                lag_power,
  output logic [7:0][23:0]                lag_mantissa,

  output logic                            det_valid,
  output logic                            det_seq,
  output logic [1:0]                      det_doppler,
  output logic [1:0]                      det_present,
  output logic [15:0]                     det_subframe,
  output logic [11:0]                     det_index,
  output logic [26:0]                     det_metric,

  output logic                            pair_valid,
  output logic                            pair_seq,
  output logic [1:0]                      pair_doppler,
  output logic [1:0]                      pair_present,
  output logic [15:0]                     pair_subframe,
  output logic [11:0]                     pair_index,
  output logic [15:0]                     pair_lag,
  output logic [15:0]                     pair_freq_re,
  output logic [15:0]                     pair_freq_im
);

  localparam int HITS      = 8;
  localparam int SQUARE_W  = 24;
  localparam int POWER_W   = 25;
  localparam int SCAN_IDLE = 16;

  // --------------------------------------------------------------------------
  // Helpers
  // --------------------------------------------------------------------------

  // Four components share one shift, so the phase of the complex values is
  // kept. Mantissas are 6-bit signed, rounded half up and saturated.
  function automatic logic [23:0] normalize(input logic [3:0][12:0] values);
    logic [11:0]        spread;
    logic [2:0]         shift;
    logic [23:0]        mantissa;
    logic signed [13:0] scaled;
    logic signed [13:0] rounded;
    spread = '0;
    for (int k = 0; k < 4; k++) begin
      logic [12:0] value;
      value  = values[k];
      spread = spread | (value[11:0] ^ {12{value[12]}});
    end
    shift = '0;
    for (int b = 5; b < 12; b++) begin
      if (spread[b]) begin
        shift = 3'(b - 4);
      end
    end
    for (int k = 0; k < 4; k++) begin
      scaled  = $signed({values[k], 1'b0}) >>> shift;
      rounded = (scaled + 14'sd1) >>> 1;
      if (rounded > 14'sd31) begin
        rounded = 14'sd31;
      end
      mantissa[6*k +: 6] = rounded[5:0];
    end
    return mantissa;
  endfunction

  // Rows of an unsigned 12-bit square, x^2 = sum x_i 4^i + sum 2 x_i x_j 2^(i+j).
  // Row i and row i+7 never overlap, so they are merged into seven rows.
  function automatic logic [6:0][SQUARE_W-1:0] square_rows(input logic [11:0] value);
    logic [11:0][SQUARE_W-1:0] single;
    logic [6:0][SQUARE_W-1:0]  merged;
    for (int i = 0; i < 12; i++) begin
      single[i] = '0;
      if (value[i]) begin
        single[i] = (SQUARE_W'(value >> (i + 1)) << (2 * i + 2)) | (SQUARE_W'(1) << (2 * i));
      end
    end
    for (int i = 0; i < 5; i++) begin
      merged[i] = single[i] | single[i+7];
    end
    merged[5] = single[5];
    merged[6] = single[6];
    return merged;
  endfunction

  // --------------------------------------------------------------------------
  // Lag tags and threshold product
  // --------------------------------------------------------------------------

  logic [15:0] current_lag;
  logic [15:0] current_subframe;
  logic [11:0] current_index;
  logic [1:0]  current_present;
  logic [15:0] previous_lag;
  logic [15:0] previous_subframe;
  logic [11:0] previous_index;
  logic [1:0]  previous_present;
  logic        current_seen;
  logic        previous_seen;

  // Current and previous lag tags
  logic tag_clock;

  slss_clock_gate u_tag_gate (
    .clk         (clk),
    .enable      (res_valid),
    .test_enable (scan_en),
    .gated_clk   (tag_clock)
  );

  always_ff @(posedge tag_clock) begin
    current_lag       <= res_lag;
    current_subframe  <= res_subframe;
    current_index     <= res_index;
    current_present   <= res_present;
    previous_lag      <= current_lag;
    previous_subframe <= current_subframe;
    previous_index    <= current_index;
    previous_present  <= current_present;
  end

  // Lags seen since reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current_seen  <= 1'b0;
      previous_seen <= 1'b0;
    end else if (res_valid) begin
      current_seen  <= 1'b1;
      previous_seen <= current_seen;
    end
  end

  // A hit needs P * 256 >= threshold * E * 128, that is 2P >= threshold * E,
  // with E the energy of the present antennas. The product is formed by
  // shift and add in the eight cycles after the lag arrives.
  logic [22:0] multiply_energy;
  logic [7:0]  multiply_factor;
  logic [22:0] multiply_total;
  logic [22:0] threshold_previous;

  always_ff @(posedge clk) begin
    if (res_valid) begin
      multiply_energy    <= 23'(res_present[0] ? res_energy[0] : 16'd0)
                          + 23'(res_present[1] ? res_energy[1] : 16'd0);
      multiply_factor    <= cfg.threshold;
      multiply_total     <= '0;
      threshold_previous <= multiply_total;
    end else begin
      if (multiply_factor[0]) begin
        multiply_total <= multiply_total + multiply_energy;
      end
      multiply_energy <= multiply_energy << 1;
      multiply_factor <= multiply_factor >> 1;
    end
  end

  // --------------------------------------------------------------------------
  // Hypothesis power pipeline
  // --------------------------------------------------------------------------

  // One antenna of one hypothesis {seq, doppler} a cycle for 16 cycles:
  // lane select, magnitude and mantissa, square rows, square, antenna sum.
  // Absent antennas enter as zero. A scan lasts longer than the shortest
  // slot, so the tags of the lag being judged travel with the pipeline.
  logic [4:0]        scan_count;
  logic              select_valid;
  logic [3:0]        select_step;
  logic [1:0][12:0]  select_value;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_count <= 5'(SCAN_IDLE);
    end else if (res_valid) begin
      scan_count <= '0;
    end else if (scan_count != 5'(SCAN_IDLE)) begin
      scan_count <= scan_count + 5'd1;
    end
  end

  // Lane select, antenna A then B
  always_ff @(posedge clk) begin
    logic [3:0] lane;
    lane            = {scan_count[3], scan_count[0], scan_count[2:1]};
    select_step     <= scan_count[3:0];
    select_value[0] <= current_present[scan_count[0]] ? res_i[lane] : '0;
    select_value[1] <= current_present[scan_count[0]] ? res_q[lane] : '0;
  end

  logic              magnitude_valid;
  logic [3:0]        magnitude_step;
  logic [1:0][11:0]  magnitude;
  logic [1:0][12:0]  antenna_a_value;
  logic              mantissa_valid;
  logic [2:0]        mantissa_hypothesis;
  logic [23:0]       mantissa;

  // Magnitudes and joint mantissas
  always_ff @(posedge clk) begin
    magnitude_step <= select_step;
    for (int k = 0; k < 2; k++) begin
      logic [12:0] value;
      logic [12:0] absolute;
      value        = select_value[k];
      absolute     = value[12] ? -value : value;
      magnitude[k] <= absolute[11:0];
    end
    if (!select_step[0]) begin
      antenna_a_value <= select_value;
    end
    mantissa_hypothesis <= select_step[3:1];
    mantissa            <= normalize({select_value, antenna_a_value});
  end

  logic [13:0][SQUARE_W-1:0] square_row;
  logic [SQUARE_W-1:0]       tree_sum;
  logic [SQUARE_W-1:0]       tree_carry;

  always_comb begin
    square_row[6:0]  = square_rows(magnitude[0]);
    square_row[13:7] = square_rows(magnitude[1]);
  end

  slss_carry_save_tree #(.ROWS(14), .WIDTH(SQUARE_W)) u_square_tree (
    .rows  (square_row),
    .sum   (tree_sum),
    .carry (tree_carry)
  );

  logic                 partial_valid;
  logic [3:0]           partial_step;
  logic [SQUARE_W-1:0]  partial_sum;
  logic [SQUARE_W-1:0]  partial_carry;
  logic                 square_valid;
  logic [3:0]           square_step;
  logic [SQUARE_W-1:0]  square;
  logic [SQUARE_W-1:0]  antenna_a_square;
  logic                 power_valid;
  logic [2:0]           power_hypothesis;
  logic [POWER_W-1:0]   power;

  // Square, then antenna sum
  always_ff @(posedge clk) begin
    partial_step  <= magnitude_step;
    partial_sum   <= tree_sum;
    partial_carry <= tree_carry;
    square_step   <= partial_step;
    square        <= partial_sum + partial_carry;
    if (!square_step[0]) begin
      antenna_a_square <= square;
    end
    power_hypothesis <= square_step[3:1];
    power            <= POWER_W'(antenna_a_square) + POWER_W'(square);
  end

  // Stage valids
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_valid    <= 1'b0;
      magnitude_valid <= 1'b0;
      mantissa_valid  <= 1'b0;
      partial_valid   <= 1'b0;
      square_valid    <= 1'b0;
      power_valid     <= 1'b0;
    end else begin
      select_valid    <= scan_count != 5'(SCAN_IDLE);
      magnitude_valid <= select_valid;
      mantissa_valid  <= select_valid && select_step[0];
      partial_valid   <= magnitude_valid;
      square_valid    <= partial_valid;
      power_valid     <= square_valid && square_step[0];
    end
  end

  // --------------------------------------------------------------------------
  // Lag store for the capture table
  // --------------------------------------------------------------------------

  // The tags of lag L-1 are taken when the first power of lag L appears,
  // which is before the next slot can move them and after the last use of
  // the previous ones. The store for the capture table is taken with the
  // last power, the one that completes lag L.
  logic [15:0]               judged_lag;
  logic [15:0]               judged_subframe;
  logic [11:0]               judged_index;
  logic [1:0]                judged_present;
  logic [22:0]               judged_threshold;
  logic [15:0]               scanned_lag;
  logic [7:0][POWER_W-1:0]   power_previous;
  logic [7:0][23:0]          mantissa_current;
  logic                      scan_first;
  logic                      scan_last;

  assign scan_first = power_valid && power_hypothesis == 3'd0;
  assign scan_last  = power_valid && power_hypothesis == 3'd7;

  // Judged tags
  logic judged_clock;

  slss_clock_gate u_judged_gate (
    .clk         (clk),
    .enable      (scan_first),
    .test_enable (scan_en),
    .gated_clk   (judged_clock)
  );

  always_ff @(posedge judged_clock) begin
    judged_lag       <= previous_lag;
    judged_subframe  <= previous_subframe;
    judged_index     <= previous_index;
    judged_present   <= previous_present;
    judged_threshold <= threshold_previous;
    scanned_lag      <= current_lag;
  end

  // Mantissas of the lag in progress
  for (genvar h = 0; h < 8; h++) begin : g_mantissa
    logic mantissa_clock;

    slss_clock_gate u_gate (
      .clk         (clk),
      .enable      (mantissa_valid && mantissa_hypothesis == 3'(h)),
      .test_enable (scan_en),
      .gated_clk   (mantissa_clock)
    );

    always_ff @(posedge mantissa_clock) begin
      mantissa_current[h] <= mantissa;
    end
  end

  // Lag store
  logic store_clock;

  slss_clock_gate u_store_gate (
    .clk         (clk),
    .enable      (scan_last),
    .test_enable (scan_en),
    .gated_clk   (store_clock)
  );

  always_ff @(posedge store_clock) begin
    lag_number   <= scanned_lag;
    lag_mantissa <= mantissa_current;
    for (int h = 0; h < 7; h++) begin
      logic [POWER_W-1:0] previous;
      previous     = power_previous[h];
      lag_power[h] <= {1'b0, previous[POWER_W-1:10]};
    end
    lag_power[7] <= {1'b0, power[POWER_W-1:10]};
  end

  // Capture table pass start
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lag_valid <= 1'b0;
    end else begin
      lag_valid <= scan_last;
    end
  end

  // --------------------------------------------------------------------------
  // Local maximum
  // --------------------------------------------------------------------------

  // Lag L-1 is judged while lag L streams past: its best hypothesis of each
  // sequence must rise from L-2, not fall below L, and pass the threshold.
  logic [1:0]                candidate_valid;
  logic [1:0][1:0]           candidate_doppler;
  logic [1:0][POWER_W-1:0]   candidate_power;
  logic [1:0]                candidate_rising;
  logic [1:0]                candidate_falling;
  logic [POWER_W-1:0]        best_power;
  logic [1:0]                best_doppler;
  logic                      best_rising;

  logic [1:0]                candidate_passed;
  logic                      next_seq;
  logic [POWER_W-1:0]        previous_power;
  logic                      judge_ready;
  logic                      judge_falling;

  logic                      judge_seq;
  logic                      rising;
  logic                      sequence_end;
  logic                      judged;
  logic                      falling;
  logic                      hit;
  logic [POWER_W-1:0]        final_power;
  logic [1:0]                final_doppler;
  logic                      final_rising;

  // Operands of the next hypothesis, taken a cycle ahead. Powers come every
  // other cycle, so they are read in the gap before their hypothesis arrives
  // and no power writes them in between.
  assign next_seq = square_step[3];

  always_ff @(posedge clk) begin
    previous_power <= power_previous[square_step[3:1]];
    judge_ready    <= candidate_valid[next_seq] && candidate_rising[next_seq] && candidate_passed[next_seq];
    judged         <= candidate_valid[next_seq] && candidate_doppler[next_seq] == square_step[2:1];
    judge_falling  <= candidate_falling[next_seq];
  end

  assign judge_seq    = power_hypothesis[2];
  assign rising       = power > previous_power;
  assign sequence_end = power_valid && power_hypothesis[1:0] == 2'd3;

  // Judge and best of sequence
  always_comb begin
    falling = judge_falling;
    if (judged) begin
      falling = previous_power >= power;
    end
    hit = sequence_end && cfg.search_enable && judge_ready && falling;

    final_power   = best_power;
    final_doppler = best_doppler;
    final_rising  = best_rising;
    if (power_hypothesis[1:0] == 2'd0 || power > best_power) begin
      final_power   = power;
      final_doppler = power_hypothesis[1:0];
      final_rising  = rising;
    end
  end

  // Lag history
  for (genvar h = 0; h < 8; h++) begin : g_history
    logic history_clock;

    slss_clock_gate u_gate (
      .clk         (clk),
      .enable      (power_valid && power_hypothesis == 3'(h)),
      .test_enable (scan_en),
      .gated_clk   (history_clock)
    );

    always_ff @(posedge history_clock) begin
      power_previous[h] <= power;
    end
  end

  // Best of sequence and candidates
  logic best_clock;

  slss_clock_gate u_best_gate (
    .clk         (clk),
    .enable      (power_valid),
    .test_enable (scan_en),
    .gated_clk   (best_clock)
  );

  always_ff @(posedge best_clock) begin
    best_power    <= final_power;
    best_doppler  <= final_doppler;
    best_rising   <= final_rising;
    if (judged) begin
      candidate_falling[judge_seq] <= previous_power >= power;
    end
  end

  for (genvar q = 0; q < 2; q++) begin : g_candidate
    logic candidate_clock;

    slss_clock_gate u_gate (
      .clk         (clk),
      .enable      (sequence_end && judge_seq == 1'(q)),
      .test_enable (scan_en),
      .gated_clk   (candidate_clock)
    );

    always_ff @(posedge candidate_clock) begin
      candidate_power[q]   <= final_power;
      candidate_doppler[q] <= final_doppler;
      candidate_rising[q]  <= final_rising;
    end
  end

  // A candidate needs a full lag before it, so the first lag after reset
  // forms none.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      candidate_valid <= '0;
    end else if (sequence_end) begin
      candidate_valid[judge_seq] <= previous_seen;
    end
  end

  // --------------------------------------------------------------------------
  // Pairing table
  // --------------------------------------------------------------------------

  // Every hit is entered as a possible first symbol. A hit that finds an open
  // entry of its sequence 136 to 138 lags before it, passing the pair
  // condition, also holds that pair in its own entry. The pair is reported
  // when the entry reaches age 138, the last lag at which it can still be
  // the first symbol of another pair, unless it has become the first symbol
  // of a stronger pair by then. A pair is not formed when its first symbol
  // already holds a stronger pair, so a symbol is reported in one pair at most.
  localparam int FIRST_AGE = SYMBOL_SAMPLES - 1;
  localparam int LAST_AGE  = SYMBOL_SAMPLES + 1;

  logic [HITS-1:0]               table_open;
  logic [HITS-1:0]               table_pending;
  logic [HITS-1:0]               table_seq;
  logic [HITS-1:0][1:0]          table_doppler;
  logic [HITS-1:0][1:0]          table_present;
  logic [HITS-1:0][7:0]          table_age;
  logic [HITS-1:0][23:0]         table_mantissa;
  logic [HITS-1:0][POWER_W-1:0]  table_power;
  logic [HITS-1:0][POWER_W:0]    table_margin;
  logic [HITS-1:0][1:0]          table_first_doppler;
  logic [HITS-1:0][1:0]          table_first_present;
  logic [HITS-1:0][POWER_W-1:0]  table_first_power;
  logic [HITS-1:0][15:0]         table_subframe;
  logic [HITS-1:0][11:0]         table_index;
  logic [HITS-1:0][15:0]         table_first_subframe;
  logic [HITS-1:0][11:0]         table_first_index;

  logic [1:0][POWER_W:0]         candidate_margin;
  logic                          step_done;
  logic [13:0]                   step_re;
  logic [13:0]                   step_im;

  // Margin of each sequence's candidate over its own threshold, and whether
  // the candidate passes it. The candidate holds from the previous lag and
  // the threshold from the start of this scan, at least three cycles before
  // the sequence is judged.
  always_ff @(posedge clk) begin
    for (int q = 0; q < 2; q++) begin
      candidate_margin[q]    <= (POWER_W + 1)'(candidate_power[q]) - (POWER_W + 1)'(judged_threshold);
      candidate_passed[q]    <= {candidate_power[q], 1'b0} >= (POWER_W + 1)'(judged_threshold);
    end
  end

  // Ages advance in the cycle after the lag's last judging, so the table
  // holds still from then until the next hit, at least six cycles, and the
  // pipelines below have settled when a sequence is judged.
  logic age_step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      age_step <= 1'b0;
    end else begin
      age_step <= scan_last;
    end
  end

  // --------------------------------------------------------------------------
  // First symbol and report selection
  // --------------------------------------------------------------------------

  // The sequence judged next, from the lag's last judging to the judging of
  // sequence 0 and from there to the lag's end. Stage 1 reads the table for
  // it three cycles before its judging.
  logic prepare_seq;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prepare_seq <= 1'b0;
    end else if (sequence_end) begin
      prepare_seq <= !judge_seq;
    end
  end

  // Stage 1, two cycles before the sequence is judged: entries of the
  // sequence at ages 136, 137 and 138, and the entry that reaches the end of
  // its life with a pair. Local maxima are at least two lags apart, so each
  // of these is one-hot.
  logic [2:0][HITS-1:0]          near_hot;
  logic [HITS-1:0]               retire_hot;

  always_ff @(posedge clk) begin
    for (int j = 0; j < HITS; j++) begin
      for (int k = 0; k < 3; k++) begin
        near_hot[k][j] <= table_open[j] && table_seq[j] == prepare_seq
                          && table_age[j] == 8'(FIRST_AGE + k);
      end
      retire_hot[j] <= table_pending[j] && table_seq[j] == prepare_seq
                       && table_age[j] == 8'(LAST_AGE);
    end
  end

  // Stage 2, the cycle before the sequence is judged: fields of each age's
  // entry by AND-OR selection, the pair condition P1 + P2 >= T (E1 + E2),
  // taken as the first symbol's margin covering the second's shortfall, the
  // strongest first symbol that meets it, and whether the new pair beats the
  // one that first symbol already holds. The entry that retires is taken
  // here as well.
  logic [2:0]                    near_found;
  logic [2:0][POWER_W-1:0]       near_power;
  logic [2:0][POWER_W:0]         near_margin;
  logic [2:0][POWER_W-1:0]       near_first_power;
  logic [2:0]                    near_pending;
  logic [2:0]                    pass_age;
  logic [2:0]                    beats_age;
  logic                          outer_first;
  logic                          paired;
  logic [HITS-1:0]               pair_hot;
  logic                          pair_pending;
  logic                          pair_stronger;
  logic                          retire_found;
  logic [HITS-1:0]               retire_select;

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      near_found[k]       = |near_hot[k];
      near_power[k]       = '0;
      near_margin[k]      = '0;
      near_first_power[k] = '0;
      near_pending[k]     = 1'b0;
      for (int j = 0; j < HITS; j++) begin
        if (near_hot[k][j]) begin
          near_power[k]       = near_power[k] | table_power[j];
          near_margin[k]      = near_margin[k] | table_margin[j];
          near_first_power[k] = near_first_power[k] | table_first_power[j];
          near_pending[k]     = near_pending[k] | table_pending[j];
        end
      end
      pass_age[k]  = near_found[k]
                     && $signed(near_margin[k]) + $signed(candidate_margin[next_seq]) >= 0;
      beats_age[k] = candidate_power[next_seq] > near_first_power[k];
    end
    outer_first = !pass_age[2] || near_power[0] >= near_power[2];
  end

  always_ff @(posedge clk) begin
    paired        <= |pass_age;
    retire_found  <= |retire_hot;
    retire_select <= retire_hot;
    if (pass_age[1]) begin
      pair_hot      <= near_hot[1];
      pair_pending  <= near_pending[1];
      pair_stronger <= beats_age[1];
    end else if (pass_age[0] && outer_first) begin
      pair_hot      <= near_hot[0];
      pair_pending  <= near_pending[0];
      pair_stronger <= beats_age[0];
    end else begin
      pair_hot      <= near_hot[2];
      pair_pending  <= near_pending[2];
      pair_stronger <= beats_age[2];
    end
  end

  // First symbol's fields at the hit
  logic [1:0]          first_doppler;
  logic [1:0]          first_present;
  logic [POWER_W-1:0]  first_power;
  logic [15:0]         first_subframe;
  logic [11:0]         first_index;
  logic [7:0]          first_age;
  logic [23:0]         first_mantissa;

  always_comb begin
    first_doppler  = '0;
    first_present  = '0;
    first_power    = '0;
    first_subframe = '0;
    first_index    = '0;
    first_age      = '0;
    first_mantissa = '0;
    for (int j = 0; j < HITS; j++) begin
      if (pair_hot[j]) begin
        first_doppler  = first_doppler | table_doppler[j];
        first_present  = first_present | table_present[j];
        first_power    = first_power | table_power[j];
        first_subframe = first_subframe | table_subframe[j];
        first_index    = first_index | table_index[j];
        first_age      = first_age | table_age[j];
        first_mantissa = first_mantissa | table_mantissa[j];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Victim selection
  // --------------------------------------------------------------------------

  // A new hit takes a free entry, or else the entry with the least margin,
  // so the strongest first symbols and pairs survive a burst of weak hits.
  // Two registered compare stages settle within three cycles of a change.
  localparam int KEY_W = POWER_W + 2;

  logic [HITS-1:0][KEY_W-1:0]    victim_key;
  logic [3:0][KEY_W-1:0]         level1_key;
  logic [3:0][2:0]               level1_entry;
  logic [1:0][KEY_W-1:0]         level2_key;
  logic [1:0][2:0]               level2_entry;
  logic [2:0]                    victim_entry;

  // Free entries have key zero, so an unwritten margin never reaches the
  // compares.
  always_comb begin
    for (int j = 0; j < HITS; j++) begin
      logic [POWER_W:0] margin_value;
      margin_value  = table_margin[j];
      victim_key[j] = '0;
      if (table_open[j] || table_pending[j]) begin
        victim_key[j] = {1'b1, !margin_value[POWER_W], margin_value[POWER_W-1:0]};
      end
    end
  end

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      if (victim_key[2*m+1] < victim_key[2*m]) begin
        level1_key[m]   = victim_key[2*m+1];
        level1_entry[m] = 3'(2*m+1);
      end else begin
        level1_key[m]   = victim_key[2*m];
        level1_entry[m] = 3'(2*m);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < 2; m++) begin
      if (level1_key[2*m+1] < level1_key[2*m]) begin
        level2_key[m]   <= level1_key[2*m+1];
        level2_entry[m] <= level1_entry[2*m+1];
      end else begin
        level2_key[m]   <= level1_key[2*m];
        level2_entry[m] <= level1_entry[2*m];
      end
    end
    victim_entry <= (level2_key[1] < level2_key[0]) ? level2_entry[1] : level2_entry[0];
  end

  // --------------------------------------------------------------------------
  // Table update
  // --------------------------------------------------------------------------

  logic        form_pair;
  logic        retiring;
  logic        report;

  assign form_pair = hit && paired && (!pair_pending || pair_stronger);
  assign retiring  = sequence_end && retire_found;
  assign report    = retiring && cfg.search_enable && !(form_pair && |(pair_hot & retire_select));

  // Open and pending bits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_open    <= '0;
      table_pending <= '0;
    end else begin
      if (age_step) begin
        for (int j = 0; j < HITS; j++) begin
          if (table_age[j] >= 8'(LAST_AGE)) begin
            table_open[j]    <= 1'b0;
            table_pending[j] <= 1'b0;
          end
        end
      end
      for (int j = 0; j < HITS; j++) begin
        if (retiring && retire_select[j]) begin
          table_pending[j] <= 1'b0;
        end
        if (form_pair && pair_hot[j]) begin
          table_open[j]    <= 1'b0;
          table_pending[j] <= 1'b0;
        end
      end
      if (hit) begin
        table_open[victim_entry]    <= 1'b1;
        table_pending[victim_entry] <= form_pair;
      end
    end
  end

  // Ages
  always_ff @(posedge clk) begin
    if (age_step) begin
      for (int j = 0; j < HITS; j++) begin
        table_age[j] <= table_age[j] + 8'd1;
      end
    end
    if (hit) begin
      table_age[victim_entry] <= '0;
    end
  end

  // New entries
  // A hit writes its entry at once and keeps, with the pair it forms, the
  // first symbol's fields, since the new entry may replace that symbol's.
  // Each entry holds its own position and its first symbol's, because lag
  // counts and positions part where an index is skipped or no antenna is
  // present.
  logic [7:0]  hit_age;
  logic [1:0]  hit_gap;

  assign hit_age = first_age;
  assign hit_gap = 2'(hit_age - 8'(FIRST_AGE));

  for (genvar j = 0; j < HITS; j++) begin : g_entry
    logic entry_clock;

    slss_clock_gate u_gate (
      .clk         (clk),
      .enable      (hit && victim_entry == 3'(j)),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      table_seq[j]            <= judge_seq;
      table_doppler[j]        <= candidate_doppler[judge_seq];
      table_present[j]        <= judged_present;
      table_mantissa[j]       <= lag_mantissa[{judge_seq, candidate_doppler[judge_seq]}];
      table_power[j]          <= candidate_power[judge_seq];
      table_margin[j]         <= candidate_margin[judge_seq];
      table_subframe[j]       <= judged_subframe;
      table_index[j]          <= judged_index;
      table_first_doppler[j]  <= first_doppler;
      table_first_present[j]  <= first_present;
      table_first_power[j]    <= first_power;
      table_first_subframe[j] <= first_subframe;
      table_first_index[j]    <= first_index;
    end
  end

  // New pair
  // Its fields are held until the next pair forms, and its phase step is
  // done six cycles after the hit.
  logic                 pair_clock;
  logic [15:0]          pair_second_lag;
  logic [1:0]           pair_gap;

  slss_clock_gate u_pair_gate (
    .clk         (clk),
    .enable      (form_pair),
    .test_enable (scan_en),
    .gated_clk   (pair_clock)
  );

  always_ff @(posedge pair_clock) begin
    pair_seq        <= judge_seq;
    pair_doppler    <= first_doppler;
    pair_present    <= first_present;
    pair_subframe   <= first_subframe;
    pair_index      <= first_index;
    pair_second_lag <= judged_lag;
    pair_gap        <= hit_gap;
  end

  // --------------------------------------------------------------------------
  // Phase step
  // --------------------------------------------------------------------------

  // The two sequences are judged eight cycles apart and the step takes six,
  // so a new pair starts it at once, and its result goes out with the pair
  // below.
  slss_phase_step u_step (
    .clk     (clk),
    .rst_n   (rst_n),
    .start   (form_pair),
    .first   (first_mantissa),
    .second  (lag_mantissa[{judge_seq, first_doppler}]),
    .busy    (),
    .done    (step_done),
    .step_re (step_re),
    .step_im (step_im)
  );

  // --------------------------------------------------------------------------
  // Pair
  // --------------------------------------------------------------------------

  // A new pair is announced when its phase step is done, so that the S-SSS
  // check of a target can start when its window is written, well before the
  // pair is reported.
  assign pair_valid   = step_done;
  assign pair_lag     = pair_second_lag - 16'(FIRST_AGE) - 16'(pair_gap);
  assign pair_freq_re = 16'($signed(step_re));
  assign pair_freq_im = 16'($signed(step_im));

  // --------------------------------------------------------------------------
  // Detection
  // --------------------------------------------------------------------------

  // The fields of a reported pair are read in the cycle of its last judging,
  // at the edge at which a hit in that cycle writes its new entry, so the
  // entry that a new candidate takes is read before it is overwritten.
  // det_valid follows two cycles later.
  logic                 report_valid;
  logic                 report_ready;
  logic                 detection_clock;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      report_valid <= 1'b0;
      report_ready <= 1'b0;
      det_valid    <= 1'b0;
    end else begin
      report_valid <= report;
      report_ready <= report_valid;
      det_valid    <= report_ready;
    end
  end

  // Detection fields, first symbol's position
  slss_clock_gate u_detection_gate (
    .clk         (clk),
    .enable      (report),
    .test_enable (scan_en),
    .gated_clk   (detection_clock)
  );

  always_ff @(posedge detection_clock) begin
    logic               seq;
    logic [1:0]         doppler;
    logic [1:0]         present;
    logic [15:0]        subframe;
    logic [11:0]        index;
    logic [POWER_W-1:0] first;
    logic [POWER_W-1:0] second;
    seq      = 1'b0;
    doppler  = '0;
    present  = '0;
    subframe = '0;
    index    = '0;
    first    = '0;
    second   = '0;
    for (int j = 0; j < HITS; j++) begin
      if (retire_select[j]) begin
        seq      = seq | table_seq[j];
        doppler  = doppler | table_first_doppler[j];
        present  = present | table_first_present[j];
        subframe = subframe | table_first_subframe[j];
        index    = index | table_first_index[j];
        first    = first | table_first_power[j];
        second   = second | table_power[j];
      end
    end
    det_seq      <= seq;
    det_doppler  <= doppler;
    det_present  <= present;
    det_subframe <= subframe;
    det_index    <= index;
    det_metric   <= 27'(first) + 27'(second);
  end

endmodule
