// ============================================================================
// slss_peer_capture.sv
// Peer capture table for early, prompt and late lags
// ============================================================================

module slss_peer_capture
  import slss_pkg::*;
#(
  parameter int LANE_COUNT = LANES
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic [15:0]         tb_lag,
  input  logic [15:0]         tb_subframe,
  input  logic [11:0]         tb_index,

  input  logic                lag_valid,
  input  logic [15:0]         lag_number,
  input  logic [7:0][15:0]    lag_power,
  input  logic [7:0][23:0]    lag_mantissa,

  input  logic                cap_clear,
  input  logic                cap_load_valid,
  input  logic [5:0]          cap_load_slot,
  input  logic [5:0]          cap_load_peer,
  input  logic                cap_load_seq,
  input  logic [1:0]          cap_load_doppler,
  input  logic [15:0]         cap_load_subframe,
  input  logic [11:0]         cap_load_index,

  output logic                cap_res_valid,
  output logic [5:0]          cap_res_peer,
  output logic [15:0]         cap_res_early,
  output logic [15:0]         cap_res_prompt,
  output logic [15:0]         cap_res_late,
  output logic [15:0]         cap_res_freq_re,
  output logic [15:0]         cap_res_freq_im
);

  localparam int SLOTS   = 2 * LANE_COUNT;
  localparam int STEPS   = 16;
  localparam int SERVERS = (SLOTS + STEPS - 1) / STEPS;
  localparam int ENTRIES = SERVERS * STEPS;

  typedef enum logic [2:0] {
    CLASS_NONE,
    CLASS_EARLY1,
    CLASS_PROMPT1,
    CLASS_LATE1,
    CLASS_EARLY2,
    CLASS_PROMPT2,
    CLASS_LATE2
  } lag_class_t;

  // --------------------------------------------------------------------------
  // Entry configuration and flags
  // --------------------------------------------------------------------------

  // Entries past SLOTS fill the last server's 16 steps and are never loaded.
  // Loaded fields and flags
  logic [ENTRIES-1:0]          entry_valid;
  logic [ENTRIES-1:0]          entry_done;
  logic [ENTRIES-1:0]          entry_fresh;
  logic [ENTRIES-1:0][5:0]     entry_peer;
  logic [ENTRIES-1:0][2:0]     entry_hypothesis;
  logic [ENTRIES-1:0][15:0]    entry_lag;

  // Per-entry updates
  logic [ENTRIES-1:0]          load_write;
  logic [ENTRIES-1:0]          retire;
  logic [ENTRIES-1:0]          defer;
  logic [ENTRIES-1:0]          touch;

  logic [5:0]                  load_peer;
  logic [2:0]                  load_hypothesis;
  logic [15:0]                 load_lag;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    if (e < SLOTS) begin : g_slot
      logic        config_clk;
      logic [5:0]  peer;
      logic [2:0]  hypothesis;
      logic [15:0] lag;

      slss_clock_gate u_gate (
        .clk         (clk),
        .enable      (load_write[e]),
        .test_enable (scan_en),
        .gated_clk   (config_clk)
      );

      always_ff @(posedge config_clk) begin
        peer       <= load_peer;
        hypothesis <= load_hypothesis;
        lag        <= load_lag;
      end

      assign entry_peer[e]       = peer;
      assign entry_hypothesis[e] = hypothesis;
      assign entry_lag[e]        = lag;
    end else begin : g_spare
      assign entry_peer[e]       = '0;
      assign entry_hypothesis[e] = '0;
      assign entry_lag[e]        = '0;
    end
  end

  // A load wins over a server's update of the same entry. A fresh entry
  // starts its sums from zero at its first measured lag.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= '0;
      entry_done  <= '0;
      entry_fresh <= '0;
    end else if (cap_clear) begin
      entry_valid <= '0;
      entry_done  <= '0;
    end else begin
      for (int e = 0; e < ENTRIES; e++) begin
        if (load_write[e]) begin
          entry_valid[e] <= 1'b1;
          entry_done[e]  <= 1'b0;
          entry_fresh[e] <= 1'b1;
        end else begin
          if (retire[e]) begin
            entry_valid[e] <= 1'b0;
            entry_done[e]  <= 1'b0;
          end else if (defer[e]) begin
            entry_done[e] <= 1'b1;
          end
          if (touch[e]) begin
            entry_fresh[e] <= 1'b0;
          end
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Load
  // --------------------------------------------------------------------------

  // The expected position becomes a lag count through the current timebase.
  // The arithmetic is modulo 2^16, so it holds while the position lies within
  // half the lag range (about 8.5 subframes) of the newest sample.
  logic        load_valid;
  logic [5:0]  load_slot;
  logic [15:0] load_subframe_gap;
  logic [12:0] load_index_gap;
  logic [15:0] load_base;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_valid <= 1'b0;
    end else begin
      load_valid <= cap_load_valid && !cap_clear && cap_load_slot < 6'(SLOTS);
    end
  end

  // Gaps to the newest sample
  always_ff @(posedge clk) begin
    if (cap_load_valid) begin
      load_slot         <= cap_load_slot;
      load_peer         <= cap_load_peer;
      load_hypothesis   <= {cap_load_seq, cap_load_doppler};
      load_subframe_gap <= cap_load_subframe - tb_subframe;
      load_index_gap    <= {1'b0, cap_load_index} - {1'b0, tb_index};
      load_base         <= tb_lag;
    end
  end

  // gap x 3840 = gap x 4096 - gap x 256
  assign load_lag = load_base + (load_subframe_gap << 12) - (load_subframe_gap << 8)
                    + {{3{load_index_gap[12]}}, load_index_gap};

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      load_write[e] = load_valid && !cap_clear && load_slot == 6'(e);
    end
  end

  // --------------------------------------------------------------------------
  // Servers
  // --------------------------------------------------------------------------

  // After each lag, every server visits its 16 entries once, one a cycle,
  // while the lag's powers and mantissas hold still. The first stage
  // classifies the entry against the lag. The second updates the entry's
  // measurement, which sits in a ring that turns once a pass and brings the
  // visited entry to its head.
  logic [4:0] pass_step;
  logic       ring_turn;

  // Pass step and ring turn
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_step <= 5'(STEPS);
      ring_turn <= 1'b0;
    end else begin
      ring_turn <= pass_step != 5'(STEPS);
      if (lag_valid) begin
        pass_step <= '0;
      end else if (pass_step != 5'(STEPS)) begin
        pass_step <= pass_step + 5'd1;
      end
    end
  end

  logic [SERVERS-1:0]          result_want;
  logic [SERVERS-1:0]          result_grant;
  logic [SERVERS-1:0][5:0]     result_peer;
  logic [SERVERS-1:0][15:0]    result_early;
  logic [SERVERS-1:0][15:0]    result_prompt;
  logic [SERVERS-1:0][15:0]    result_late;
  logic [SERVERS-1:0][23:0]    result_first;
  logic [SERVERS-1:0][23:0]    result_second;
  logic [SERVERS-1:0]          update_ok;
  logic [SERVERS-1:0]          update_measure;
  logic [SERVERS-1:0][3:0]     update_step;

  for (genvar s = 0; s < SERVERS; s++) begin : g_server
    localparam int BASE = s * STEPS;

    logic [STEPS-1:0]        local_load;
    logic [STEPS-1:0]        local_valid;
    logic [STEPS-1:0]        local_done;
    logic [STEPS-1:0]        local_fresh;
    logic [STEPS-1:0][5:0]   local_peer;
    logic [STEPS-1:0][2:0]   local_hypothesis;
    logic [STEPS-1:0][15:0]  local_lag;

    assign local_load       = load_write[BASE +: STEPS];
    assign local_valid      = entry_valid[BASE +: STEPS];
    assign local_done       = entry_done[BASE +: STEPS];
    assign local_fresh      = entry_fresh[BASE +: STEPS];
    assign local_peer       = entry_peer[BASE +: STEPS];
    assign local_hypothesis = entry_hypothesis[BASE +: STEPS];
    assign local_lag        = entry_lag[BASE +: STEPS];

    // Classify
    logic [3:0]   visit;
    logic         visit_ok;
    lag_class_t   visit_class;
    logic [15:0]  offset;

    logic         classify_active;
    logic [3:0]   classify_step;
    lag_class_t   classify_class;
    logic         classify_done;
    logic         classify_fresh;
    logic [5:0]   classify_peer;
    logic [15:0]  classify_power;
    logic [23:0]  classify_mantissa;

    assign visit = pass_step[3:0];

    always_comb begin
      visit_ok    = pass_step != 5'(STEPS) && local_valid[visit] && !local_load[visit] && !cap_clear;
      offset      = lag_number - local_lag[visit];
      visit_class = CLASS_NONE;
      if (offset == 16'hFFFF) begin
        visit_class = CLASS_EARLY1;
      end else if (offset == 16'd0) begin
        visit_class = CLASS_PROMPT1;
      end else if (offset == 16'd1) begin
        visit_class = CLASS_LATE1;
      end else if (offset == 16'(SYMBOL_SAMPLES - 1)) begin
        visit_class = CLASS_EARLY2;
      end else if (offset == 16'(SYMBOL_SAMPLES)) begin
        visit_class = CLASS_PROMPT2;
      end else if (offset == 16'(SYMBOL_SAMPLES + 1)) begin
        visit_class = CLASS_LATE2;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        classify_active <= 1'b0;
      end else begin
        classify_active <= visit_ok && (visit_class != CLASS_NONE || local_done[visit]);
      end
    end

    // Visit record
    always_ff @(posedge clk) begin
      classify_step     <= visit;
      classify_class    <= visit_class;
      classify_done     <= local_done[visit];
      classify_fresh    <= local_fresh[visit];
      classify_peer     <= local_peer[visit];
      classify_power    <= lag_power[local_hypothesis[visit]];
      classify_mantissa <= lag_mantissa[local_hypothesis[visit]];
    end

    // Measurement ring
    logic                    ring_clk;
    logic [STEPS-1:0][15:0]  ring_early;
    logic [STEPS-1:0][15:0]  ring_prompt;
    logic [STEPS-1:0][15:0]  ring_late;
    logic [STEPS-1:0][23:0]  ring_first;
    logic [STEPS-1:0][23:0]  ring_second;

    logic [15:0]  early;
    logic [15:0]  prompt;
    logic [15:0]  late;
    logic [23:0]  first;
    logic [23:0]  second;

    assign update_ok[s]      = classify_active && !local_load[classify_step] && !cap_clear;
    assign update_measure[s] = update_ok[s] && classify_class != CLASS_NONE;
    assign update_step[s]    = classify_step;
    assign result_want[s]    = update_ok[s] && (classify_class == CLASS_LATE2 || classify_done);

    // One adder serves the early, prompt or late sum that the class names.
    logic        to_early;
    logic        to_prompt;
    logic        to_late;
    logic [15:0] addend;
    logic [15:0] total;

    always_comb begin
      to_early  = classify_class == CLASS_EARLY1 || classify_class == CLASS_EARLY2;
      to_prompt = classify_class == CLASS_PROMPT1 || classify_class == CLASS_PROMPT2;
      to_late   = classify_class == CLASS_LATE1 || classify_class == CLASS_LATE2;
      if (classify_fresh) begin
        addend = '0;
      end else if (to_early) begin
        addend = ring_early[0];
      end else if (to_prompt) begin
        addend = ring_prompt[0];
      end else begin
        addend = ring_late[0];
      end
      total = addend + classify_power;

      early  = ring_early[0];
      prompt = ring_prompt[0];
      late   = ring_late[0];
      first  = ring_first[0];
      second = ring_second[0];
      if (update_measure[s]) begin
        if (classify_fresh) begin
          early  = '0;
          prompt = '0;
          late   = '0;
        end
        if (to_early) begin
          early = total;
        end
        if (to_prompt) begin
          prompt = total;
        end
        if (to_late) begin
          late = total;
        end
        if (classify_class == CLASS_PROMPT1) begin
          first = classify_mantissa;
        end
        if (classify_class == CLASS_PROMPT2) begin
          second = classify_mantissa;
        end
      end
    end

    slss_clock_gate u_ring_gate (
      .clk         (clk),
      .enable      (ring_turn),
      .test_enable (scan_en),
      .gated_clk   (ring_clk)
    );

    // Head returns at the tail
    always_ff @(posedge ring_clk) begin
      for (int k = 0; k < STEPS - 1; k++) begin
        ring_early[k]  <= ring_early[k+1];
        ring_prompt[k] <= ring_prompt[k+1];
        ring_late[k]   <= ring_late[k+1];
        ring_first[k]  <= ring_first[k+1];
        ring_second[k] <= ring_second[k+1];
      end
      ring_early[STEPS-1]  <= early;
      ring_prompt[STEPS-1] <= prompt;
      ring_late[STEPS-1]   <= late;
      ring_first[STEPS-1]  <= first;
      ring_second[STEPS-1] <= second;
    end

    assign result_peer[s]   = classify_peer;
    assign result_early[s]  = early;
    assign result_prompt[s] = prompt;
    assign result_late[s]   = late;
    assign result_first[s]  = first;
    assign result_second[s] = second;
  end

  // --------------------------------------------------------------------------
  // Result port
  // --------------------------------------------------------------------------

  // The phase step is formed serially, so one entry is taken every seven
  // cycles, lowest server first. An entry that is not taken is marked done
  // and offered again on the next pass.
  logic        step_start;
  logic        step_busy;
  logic        step_done;
  logic [13:0] step_re;
  logic [13:0] step_im;
  logic [23:0] step_first;
  logic [23:0] step_second;

  always_comb begin
    result_grant = '0;
    if (!step_busy && !step_done) begin
      for (int s = SERVERS - 1; s >= 0; s--) begin
        if (result_want[s]) begin
          result_grant    = '0;
          result_grant[s] = 1'b1;
        end
      end
    end
    step_start  = result_grant != '0;
    step_first  = '0;
    step_second = '0;
    for (int s = 0; s < SERVERS; s++) begin
      if (result_grant[s]) begin
        step_first  = result_first[s];
        step_second = result_second[s];
      end
    end

    retire = '0;
    defer  = '0;
    touch  = '0;
    for (int s = 0; s < SERVERS; s++) begin
      retire[s*STEPS + int'(update_step[s])] = result_grant[s];
      defer[s*STEPS + int'(update_step[s])]  = result_want[s] && !result_grant[s];
      touch[s*STEPS + int'(update_step[s])]  = update_measure[s];
    end
  end

  slss_phase_step u_step (
    .clk     (clk),
    .rst_n   (rst_n),
    .start   (step_start),
    .first   (step_first),
    .second  (step_second),
    .busy    (step_busy),
    .done    (step_done),
    .step_re (step_re),
    .step_im (step_im)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cap_res_valid <= 1'b0;
    end else begin
      cap_res_valid <= step_done;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SERVERS; s++) begin
      if (result_grant[s]) begin
        cap_res_peer   <= result_peer[s];
        cap_res_early  <= result_early[s];
        cap_res_prompt <= result_prompt[s];
        cap_res_late   <= result_late[s];
      end
    end
    if (step_done) begin
      cap_res_freq_re <= 16'($signed(step_re));
      cap_res_freq_im <= 16'($signed(step_im));
    end
  end

endmodule
