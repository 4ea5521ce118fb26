// ============================================================================
// slss_peak_detector.sv
// Hypothesis power, local maximum and S-PSS pairing
// ============================================================================

module slss_peak_detector
  import slss_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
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
  output logic [15:0]                     det_lag,
  output logic [26:0]                     det_metric,
  output logic [15:0]                     det_freq_re,
  output logic [15:0]                     det_freq_im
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
  always_ff @(posedge clk) begin
    if (res_valid) begin
      current_lag       <= res_lag;
      current_subframe  <= res_subframe;
      current_index     <= res_index;
      current_present   <= res_present;
      previous_lag      <= current_lag;
      previous_subframe <= current_subframe;
      previous_index    <= current_index;
      previous_present  <= current_present;
    end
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

  // Judged tags and lag store
  always_ff @(posedge clk) begin
    if (scan_first) begin
      judged_lag       <= previous_lag;
      judged_subframe  <= previous_subframe;
      judged_index     <= previous_index;
      judged_present   <= previous_present;
      judged_threshold <= threshold_previous;
      scanned_lag      <= current_lag;
    end
    if (mantissa_valid) begin
      mantissa_current[mantissa_hypothesis] <= mantissa;
    end
    if (scan_last) begin
      lag_number   <= scanned_lag;
      lag_mantissa <= mantissa_current;
      for (int h = 0; h < 7; h++) begin
        logic [POWER_W-1:0] previous;
        previous     = power_previous[h];
        lag_power[h] <= {1'b0, previous[POWER_W-1:10]};
      end
      lag_power[7] <= {1'b0, power[POWER_W-1:10]};
    end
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

  // Lag history and candidates
  always_ff @(posedge clk) begin
    if (power_valid) begin
      power_previous[power_hypothesis] <= power;
      best_power                       <= final_power;
      best_doppler                     <= final_doppler;
      best_rising                      <= final_rising;
      if (judged) begin
        candidate_falling[judge_seq] <= previous_power >= power;
      end
      if (sequence_end) begin
        candidate_power[judge_seq]   <= final_power;
        candidate_doppler[judge_seq] <= final_doppler;
        candidate_rising[judge_seq]  <= final_rising;
      end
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
  localparam int SPAN_BASE = SYMBOL_SAMPLES - 1 + LAST_AGE;

  logic [HITS-1:0]               table_open;
  logic [HITS-1:0]               table_pending;
  logic [HITS-1:0]               table_seq;
  logic [HITS-1:0][1:0]          table_doppler;
  logic [HITS-1:0][1:0]          table_present;
  logic [HITS-1:0][7:0]          table_age;
  logic [HITS-1:0][23:0]         table_mantissa;
  logic [HITS-1:0][POWER_W-1:0]  table_power;
  logic [HITS-1:0][POWER_W:0]    table_margin;
  logic [HITS-1:0][1:0]          table_gap;
  logic [HITS-1:0][1:0]          table_first_doppler;
  logic [HITS-1:0][1:0]          table_first_present;
  logic [HITS-1:0][POWER_W-1:0]  table_first_power;
  logic [HITS-1:0][13:0]         table_step_re;
  logic [HITS-1:0][13:0]         table_step_im;

  logic [1:0][POWER_W:0]         candidate_margin;
  logic [1:0][POWER_W:0]         candidate_shortfall;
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
      candidate_shortfall[q] <= (POWER_W + 1)'(judged_threshold) - (POWER_W + 1)'(candidate_power[q]);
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

  // Stage 1: entries of the sequence at ages 136, 137 and 138, and the entry
  // that reaches the end of its life with a pair. Local maxima are at least
  // two lags apart, so each of these is one-hot.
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

  // Stage 2: fields of each age's entry, by AND-OR selection
  logic [2:0]                    near_found;
  logic [2:0][2:0]               near_entry;
  logic [1:0][POWER_W-1:0]       near_power;
  logic [2:0][POWER_W:0]         near_margin;
  logic [2:0][POWER_W-1:0]       near_first_power;
  logic [2:0]                    near_pending;
  logic                          retire_found;
  logic [2:0]                    retire_entry;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 3; k++) begin
      logic [2:0]          entry;
      logic [POWER_W-1:0]  power_value;
      logic [POWER_W:0]    margin_value;
      logic [POWER_W-1:0]  first_value;
      logic                pending_value;
      entry         = '0;
      power_value   = '0;
      margin_value  = '0;
      first_value   = '0;
      pending_value = 1'b0;
      for (int j = 0; j < HITS; j++) begin
        if (near_hot[k][j]) begin
          entry         = entry | 3'(j);
          power_value   = power_value | table_power[j];
          margin_value  = margin_value | table_margin[j];
          first_value   = first_value | table_first_power[j];
          pending_value = pending_value | table_pending[j];
        end
      end
      near_found[k]       <= |near_hot[k];
      near_entry[k]       <= entry;
      if (k != 1) begin
        near_power[k/2] <= power_value;
      end
      near_margin[k]      <= margin_value;
      near_first_power[k] <= first_value;
      near_pending[k]     <= pending_value;
    end
    begin
      logic [2:0] entry;
      entry = '0;
      for (int j = 0; j < HITS; j++) begin
        if (retire_hot[j]) begin
          entry = entry | 3'(j);
        end
      end
      retire_found <= |retire_hot;
      retire_entry <= entry;
    end
  end

  // Stage 3, the cycle before the sequence is judged: the pair condition
  // P1 + P2 >= T (E1 + E2), taken as the first symbol's margin covering the
  // second's shortfall, the strongest first symbol that meets it, and
  // whether the new pair beats the one that first symbol already holds.
  logic [2:0]                    pass_age;
  logic [2:0]                    beats_age;
  logic                          outer_first;
  logic                          paired;
  logic [2:0]                    pair_entry;
  logic                          pair_pending;
  logic                          pair_stronger;

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      pass_age[k]  = near_found[k]
                     && $signed(near_margin[k]) >= $signed(candidate_shortfall[next_seq]);
      beats_age[k] = candidate_power[next_seq] > near_first_power[k];
    end
    outer_first = !pass_age[2] || near_power[0] >= near_power[1];
  end

  always_ff @(posedge clk) begin
    paired <= |pass_age;
    if (pass_age[1]) begin
      pair_entry    <= near_entry[1];
      pair_pending  <= near_pending[1];
      pair_stronger <= beats_age[1];
    end else if (pass_age[0] && outer_first) begin
      pair_entry    <= near_entry[0];
      pair_pending  <= near_pending[0];
      pair_stronger <= beats_age[0];
    end else begin
      pair_entry    <= near_entry[2];
      pair_pending  <= near_pending[2];
      pair_stronger <= beats_age[2];
    end
  end

  // --------------------------------------------------------------------------
  // Victim selection
  // --------------------------------------------------------------------------

  // A new hit takes a free entry, or else the entry with the least margin,
  // so the strongest first symbols and pairs survive a burst of weak hits.
  // Three registered compare levels settle within four cycles of a change.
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

  always_ff @(posedge clk) begin
    for (int m = 0; m < 4; m++) begin
      if (victim_key[2*m+1] < victim_key[2*m]) begin
        level1_key[m]   <= victim_key[2*m+1];
        level1_entry[m] <= 3'(2*m+1);
      end else begin
        level1_key[m]   <= victim_key[2*m];
        level1_entry[m] <= 3'(2*m);
      end
    end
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
  logic [2:0]  retire_slot;
  logic        report;

  assign form_pair   = hit && paired && (!pair_pending || pair_stronger);
  assign retiring    = sequence_end && retire_found;
  assign retire_slot = retire_entry;
  assign report      = retiring && cfg.search_enable && !(form_pair && pair_entry == retire_slot);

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
      if (retiring) begin
        table_pending[retire_slot] <= 1'b0;
      end
      if (form_pair) begin
        table_open[pair_entry]    <= 1'b0;
        table_pending[pair_entry] <= 1'b0;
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
  // The fields of a new entry are written one cycle after its hit, which
  // keeps the hit out of the entry decode. The first symbol's fields are
  // taken at the hit, before the new entry can overwrite them.
  logic                 entry_write;
  logic [2:0]           entry_slot;
  logic                 entry_seq;
  logic [1:0]           entry_doppler;
  logic [1:0]           entry_present;
  logic [23:0]          entry_mantissa;
  logic [POWER_W-1:0]   entry_power;
  logic [POWER_W:0]     entry_margin;
  logic [1:0]           entry_gap;
  logic [1:0]           entry_first_doppler;
  logic [1:0]           entry_first_present;
  logic [POWER_W-1:0]   entry_first_power;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_write <= 1'b0;
    end else begin
      entry_write <= hit;
    end
  end

  always_ff @(posedge clk) begin
    if (hit) begin
      logic [7:0] age;
      age                 = table_age[pair_entry];
      entry_slot          <= victim_entry;
      entry_seq           <= judge_seq;
      entry_doppler       <= candidate_doppler[judge_seq];
      entry_present       <= judged_present;
      entry_mantissa      <= lag_mantissa[{judge_seq, candidate_doppler[judge_seq]}];
      entry_power         <= candidate_power[judge_seq];
      entry_margin        <= candidate_margin[judge_seq];
      entry_gap           <= 2'(age - 8'(FIRST_AGE));
      entry_first_doppler <= table_doppler[pair_entry];
      entry_first_present <= table_present[pair_entry];
      entry_first_power   <= table_power[pair_entry];
    end
  end

  always_ff @(posedge clk) begin
    if (entry_write) begin
      table_seq[entry_slot]           <= entry_seq;
      table_doppler[entry_slot]       <= entry_doppler;
      table_present[entry_slot]       <= entry_present;
      table_mantissa[entry_slot]      <= entry_mantissa;
      table_power[entry_slot]         <= entry_power;
      table_margin[entry_slot]        <= entry_margin;
      table_gap[entry_slot]           <= entry_gap;
      table_first_doppler[entry_slot] <= entry_first_doppler;
      table_first_present[entry_slot] <= entry_first_present;
      table_first_power[entry_slot]   <= entry_first_power;
    end
    if (step_done) begin
      table_step_re[entry_slot] <= step_re;
      table_step_im[entry_slot] <= step_im;
    end
  end

  // --------------------------------------------------------------------------
  // Phase step
  // --------------------------------------------------------------------------

  // The two sequences are judged eight cycles apart and the step takes six,
  // so a new pair starts it at once and its result is kept in the entry of
  // the second symbol until the pair is reported.
  slss_phase_step u_step (
    .clk     (clk),
    .rst_n   (rst_n),
    .start   (form_pair),
    .first   (table_mantissa[pair_entry]),
    .second  (lag_mantissa[{judge_seq, table_doppler[pair_entry]}]),
    .busy    (),
    .done    (step_done),
    .step_re (step_re),
    .step_im (step_im)
  );

  // --------------------------------------------------------------------------
  // Detection
  // --------------------------------------------------------------------------

  // The fields of a reported pair are read in the cycle after its last
  // judging, before a new entry can overwrite them, and the position and
  // metric are formed in the cycle after that. The first symbol lies
  // 274 + gap lags before the judged lag, 138 of them after the second.
  logic                 report_valid;
  logic                 report_ready;
  logic                 report_seq;
  logic [1:0]           report_doppler;
  logic [1:0]           report_present;
  logic [11:0]          report_span;
  logic [POWER_W-1:0]   report_first_power;
  logic [POWER_W-1:0]   report_second_power;
  logic [13:0]          report_step_re;
  logic [13:0]          report_step_im;
  logic [2:0]           report_slot;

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

  always_ff @(posedge clk) begin
    if (report) begin
      report_slot <= retire_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (report_valid) begin
      report_seq          <= table_seq[report_slot];
      report_doppler      <= table_first_doppler[report_slot];
      report_present      <= table_first_present[report_slot];
      report_span         <= 12'(SPAN_BASE) + 12'(table_gap[report_slot]);
      report_first_power  <= table_first_power[report_slot];
      report_second_power <= table_power[report_slot];
      report_step_re      <= table_step_re[report_slot];
      report_step_im      <= table_step_im[report_slot];
    end
  end

  // Detection fields, first symbol's position
  always_ff @(posedge clk) begin
    if (report_ready) begin
      det_seq     <= report_seq;
      det_doppler <= report_doppler;
      det_present <= report_present;
      det_lag     <= judged_lag - 16'(report_span);
      det_metric  <= 27'(report_first_power) + 27'(report_second_power);
      det_freq_re <= 16'($signed(report_step_re));
      det_freq_im <= 16'($signed(report_step_im));
      if (judged_index >= report_span) begin
        det_index    <= judged_index - report_span;
        det_subframe <= judged_subframe;
      end else begin
        det_index    <= judged_index + 12'(SUBFRAME_SAMPLES) - report_span;
        det_subframe <= judged_subframe - 16'd1;
      end
    end
  end

endmodule
