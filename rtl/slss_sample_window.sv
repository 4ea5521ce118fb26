// ============================================================================
// slss_sample_window.sv
// Antenna admission, sample window and lag slot sequencer
// ============================================================================

module slss_sample_window
  import slss_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  config_t             cfg,

  input  logic [1:0]          rot_valid,
  input  logic [1:0][11:0]    rot_index,
  input  logic [1:0][15:0]    rot_i,
  input  logic [1:0][15:0]    rot_q,
  input  logic [1:0]          rot_sof,
  input  logic [1:0]          rx_held,

  output logic                tb_tick,
  output logic [15:0]         tb_lag,
  output logic [15:0]         tb_subframe,
  output logic [11:0]         tb_index,

  output logic                ring_wr_valid,
  output logic [31:0]         ring_wr_a,
  output logic [31:0]         ring_wr_b,
  output logic [1:0]          ring_wr_present,

  output logic [1:0]          ant_dropped,
  output logic [1:0]          ant_enabled,
  output logic [1:0]          ant_full,

  output logic [31:0]         lags_done,
  output logic [31:0]         lag_busy,
  output logic [31:0]         samples_in,

  output logic                row_valid,
  output logic                row_first,
  output logic                row_last,
  output logic [1:0][63:0]    row_samples,
  output logic [3:0]          reference_row,

  output logic [15:0]         slot_lag,
  output logic [15:0]         slot_subframe,
  output logic [11:0]         slot_index,
  output logic [1:0]          slot_present,
  output logic [1:0][15:0]    slot_energy
);

  localparam int                 BUFFER_DEPTH = 4;
  // Three sample periods, not the two that a clean start needs: an
  // off-phase flag flushes up to two decimator outputs, and the antenna's
  // index 0 then comes about 45 cycles after the other antenna's 3838.
  localparam int                 DROP_CYCLES  = 60;
  localparam int                 FIRST_OFFSET = SPSS_LENGTH - 1;
  localparam logic signed [12:0] HALF_RANGE   = 13'(SUBFRAME_SAMPLES / 2);

  // --------------------------------------------------------------------------
  // Helpers
  // --------------------------------------------------------------------------

  // Earlier modulo 3840, within half a subframe
  function automatic logic index_earlier(input logic [11:0] first, input logic [11:0] second);
    logic signed [12:0] gap;
    gap = $signed({1'b0, second}) - $signed({1'b0, first});
    return (gap > 13'sd0 && gap < HALF_RANGE) || gap < -HALF_RANGE;
  endfunction

  // Rounded shift, then saturate to 4 bits. The sample is doubled and shifted,
  // so the rounding adds 1 to a value already saturated to 6 bits rather than
  // 2^(s-1) to the full 16-bit sample.
  function automatic logic [3:0] reduce_sample(input logic [15:0] value, input logic [3:0] shift);
    logic signed [16:0] doubled;
    logic signed [5:0]  limited;
    logic signed [6:0]  rounded;
    doubled = $signed({value, 1'b0}) >>> shift;
    if (doubled > 17'sd31) begin
      limited = 6'sd31;
    end else if (doubled < -17'sd32) begin
      limited = -6'sd32;
    end else begin
      limited = doubled[5:0];
    end
    rounded = ($signed({limited[5], limited}) + 7'sd1) >>> 1;
    if (rounded > 7'sd7) begin
      return 4'd7;
    end
    if (rounded < -7'sd8) begin
      return 4'b1000;
    end
    return rounded[3:0];
  endfunction

  // I^2 + Q^2 of a 4-bit sample
  function automatic logic [7:0] sample_energy(input logic [7:0] sample);
    logic signed [7:0] in_phase;
    logic signed [7:0] quadrature;
    in_phase   = 8'(signed'(sample[7:4]));
    quadrature = 8'(signed'(sample[3:0]));
    return in_phase * in_phase + quadrature * quadrature;
  endfunction

  // --------------------------------------------------------------------------
  // Elastic buffers
  // --------------------------------------------------------------------------

  // Each buffer is a short shift register, so its head sits in a fixed place
  // and the admission compare starts straight from flops.
  logic [BUFFER_DEPTH-1:0][43:0]      buffer [2];
  logic [1:0][2:0]                    buffer_count;

  // Antenna state
  logic [1:0]                         enabled;
  logic [1:0][5:0]                    starve_count;
  logic [7:0]                         full_count [2];

  // Admission terms
  logic [1:0]                         allowed;
  logic [1:0]                         admit;
  logic [1:0]                         leave;
  logic [1:0]                         have;
  logic [1:0]                         behind;
  logic [1:0]                         starve;
  logic [1:0]                         drop;
  logic [1:0]                         take;
  logic [1:0]                         pop;
  logic [1:0]                         push;
  logic [1:0][11:0]                   head_index;
  logic [1:0][2:0]                    write_slot;

  // Slot pipeline
  logic [1:0]                         antenna_enable;
  logic                               timebase_valid;
  logic [11:0]                        next_index;
  logic                               slot_ready;
  logic                               accept;

  logic                               stage1_valid;
  logic [1:0]                         stage1_take;
  logic [11:0]                        stage1_index;
  logic [1:0][31:0]                   stage1_sample;
  logic                               stage2_valid;
  logic [4:0]                         broadcast_count;

  assign antenna_enable = cfg.antenna_enable;

  // Readmission waits for index 0
  always_comb begin
    for (int a = 0; a < 2; a++) begin
      logic [43:0] head;
      head          = buffer[a][0];
      allowed[a]    = antenna_enable[a] && !rx_held[a];
      admit[a]      = !enabled[a] && allowed[a] && rot_valid[a] && rot_sof[a];
      have[a]       = enabled[a] && buffer_count[a] != 3'd0;
      head_index[a] = head[43:32];
    end

    // Empty for DROP_CYCLES while the other holds a sample
    for (int a = 0; a < 2; a++) begin
      starve[a] = enabled[a] && !have[a] && enabled[1-a] && have[1-a];
      drop[a]   = starve[a] && starve_count[a] == 6'(DROP_CYCLES - 1);
      leave[a]  = enabled[a] && (!allowed[a] || drop[a]);
    end
  end

  // --------------------------------------------------------------------------
  // Admission
  // --------------------------------------------------------------------------

  // A head behind the next index can never be accepted, so it is discarded.
  // This clears a returning antenna's backlog and removes any index repeat.
  // When the heads differ, the earlier index goes ahead and the other antenna
  // is absent for it, so neither antenna can block the other.
  assign slot_ready = !stage1_valid && !tb_tick && !stage2_valid
                      && (broadcast_count == 5'd0 || broadcast_count >= 5'(ROWS - 2));

  always_comb begin
    for (int a = 0; a < 2; a++) begin
      behind[a] = have[a] && timebase_valid && index_earlier(head_index[a], next_index);
    end

    // Antennas that supply the next index
    take = 2'b00;
    if (behind == 2'b00 && slot_ready) begin
      if (enabled == 2'b11) begin
        if (have == 2'b11) begin
          if (head_index[0] == head_index[1]) begin
            take = 2'b11;
          end else if (index_earlier(head_index[0], head_index[1])) begin
            take = 2'b01;
          end else begin
            take = 2'b10;
          end
        end
      end else if (have[0]) begin
        take = 2'b01;
      end else if (have[1]) begin
        take = 2'b10;
      end
    end

    accept = take != 2'b00;
    pop    = behind | take;

    for (int a = 0; a < 2; a++) begin
      push[a]       = rot_valid[a] && (admit[a] || (enabled[a] && !leave[a]))
                      && (buffer_count[a] != 3'(BUFFER_DEPTH) || pop[a]);
      write_slot[a] = buffer_count[a] - 3'(pop[a]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enabled       <= '0;
      buffer_count  <= '0;
      starve_count  <= '0;
      full_count[0] <= '0;
      full_count[1] <= '0;
      ant_dropped   <= '0;
    end else begin
      for (int a = 0; a < 2; a++) begin
        enabled[a]     <= admit[a] || (enabled[a] && !leave[a]);
        ant_dropped[a] <= drop[a];

        if (starve[a] && !drop[a]) begin
          starve_count[a] <= starve_count[a] + 6'd1;
        end else begin
          starve_count[a] <= '0;
        end

        if (leave[a] || !enabled[a]) begin
          full_count[a] <= '0;
        end else if (accept && !ant_full[a]) begin
          full_count[a] <= full_count[a] + 8'd1;
        end

        if (leave[a]) begin
          buffer_count[a] <= '0;
        end else begin
          buffer_count[a] <= buffer_count[a] + 3'(push[a]) - 3'(pop[a]);
        end
      end
    end
  end

  // Buffer shift and write
  always_ff @(posedge clk) begin
    for (int a = 0; a < 2; a++) begin
      for (int k = 0; k < BUFFER_DEPTH; k++) begin
        if (pop[a] && k < BUFFER_DEPTH - 1) begin
          buffer[a][k] <= buffer[a][k+1];
        end
        if (push[a] && write_slot[a] == 3'(k)) begin
          buffer[a][k] <= {rot_index[a], rot_i[a], rot_q[a]};
        end
      end
    end
  end

  // Accepted sample
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      logic [43:0] head_a;
      logic [43:0] head_b;
      head_a           = buffer[0][0];
      head_b           = buffer[1][0];
      stage1_take      <= take;
      stage1_index     <= take[0] ? head_index[0] : head_index[1];
      stage1_sample[0] <= take[0] ? head_a[31:0] : '0;
      stage1_sample[1] <= take[1] ? head_b[31:0] : '0;
    end
  end

  assign ant_enabled = enabled;

  always_comb begin
    for (int a = 0; a < 2; a++) begin
      logic [7:0] count;
      count       = full_count[a];
      ant_full[a] = count[7];
    end
  end

  // --------------------------------------------------------------------------
  // Timebase and ring write
  // --------------------------------------------------------------------------

  // Reset values make the first accepted index 0 land on lag 0 of subframe 0.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      timebase_valid  <= 1'b0;
      tb_tick         <= 1'b0;
      tb_lag          <= '1;
      tb_subframe     <= '1;
      tb_index        <= 12'(SUBFRAME_SAMPLES - 1);
      next_index      <= '0;
      ring_wr_present <= '0;
      samples_in      <= '0;
    end else begin
      tb_tick <= stage1_valid;
      if (stage1_valid) begin
        timebase_valid  <= 1'b1;
        tb_lag          <= tb_lag + 16'd1;
        tb_index        <= stage1_index;
        ring_wr_present <= stage1_take;
        samples_in      <= samples_in + 32'd1;
        if (stage1_index <= tb_index) begin
          tb_subframe <= tb_subframe + 16'd1;
        end
        if (stage1_index == 12'(SUBFRAME_SAMPLES - 1)) begin
          next_index <= '0;
        end else begin
          next_index <= stage1_index + 12'd1;
        end
      end else if ((admit | (enabled & ~leave)) == 2'b00) begin
        timebase_valid <= 1'b0;
      end
    end
  end

  // Ring write data
  always_ff @(posedge clk) begin
    if (stage1_valid) begin
      ring_wr_a <= stage1_sample[0];
      ring_wr_b <= stage1_sample[1];
    end
  end

  assign ring_wr_valid = tb_tick;

  // --------------------------------------------------------------------------
  // Sample reduction and slot tag
  // --------------------------------------------------------------------------

  logic [1:0][7:0]  stage2_sample;
  logic [15:0]      stage2_lag;
  logic [15:0]      stage2_subframe;
  logic [11:0]      stage2_index;
  logic [1:0]       stage2_present;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage2_valid <= 1'b0;
    end else begin
      stage2_valid <= tb_tick;
    end
  end

  // Lane samples and tag of the lag's first sample
  always_ff @(posedge clk) begin
    if (tb_tick) begin
      stage2_sample[0] <= {reduce_sample(ring_wr_a[31:16], cfg.window_shift),
                           reduce_sample(ring_wr_a[15:0], cfg.window_shift)};
      stage2_sample[1] <= {reduce_sample(ring_wr_b[31:16], cfg.window_shift),
                           reduce_sample(ring_wr_b[15:0], cfg.window_shift)};
      stage2_lag     <= tb_lag - 16'(FIRST_OFFSET);
      stage2_present <= enabled & ant_full;
      if (tb_index >= 12'(FIRST_OFFSET)) begin
        stage2_index    <= tb_index - 12'(FIRST_OFFSET);
        stage2_subframe <= tb_subframe;
      end else begin
        stage2_index    <= tb_index + 12'(SUBFRAME_SAMPLES - FIRST_OFFSET);
        stage2_subframe <= tb_subframe - 16'd1;
      end
    end
  end

  // Slot tag
  always_ff @(posedge clk) begin
    if (stage2_valid) begin
      slot_lag      <= stage2_lag;
      slot_subframe <= stage2_subframe;
      slot_index    <= stage2_index;
      slot_present  <= stage2_present;
    end
  end

  // --------------------------------------------------------------------------
  // Slot sequencer
  // --------------------------------------------------------------------------

  // A slot is one shift cycle and 16 row cycles, and slots can follow back
  // to back.
  logic [4:0] broadcast_next;
  logic [3:0] row_number;

  always_comb begin
    if (stage2_valid) begin
      broadcast_next = 5'd1;
    end else if (broadcast_count == 5'(ROWS) || broadcast_count == 5'd0) begin
      broadcast_next = 5'd0;
    end else begin
      broadcast_next = broadcast_count + 5'd1;
    end
  end

  // Row flags and status counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      broadcast_count <= '0;
      row_valid       <= 1'b0;
      row_first       <= 1'b0;
      row_last        <= 1'b0;
      row_number      <= '0;
      lags_done       <= '0;
      lag_busy        <= '0;
    end else begin
      broadcast_count <= broadcast_next;
      row_valid       <= broadcast_next != 5'd0;
      row_first       <= broadcast_next == 5'd1;
      row_last        <= broadcast_next == 5'(ROWS);
      row_number      <= 4'(broadcast_next - 5'd1);
      if (row_last) begin
        lags_done <= lags_done + 32'd1;
      end
      if (stage2_valid || row_valid) begin
        lag_busy <= lag_busy + 32'd1;
      end
    end
  end

  // Row the reference table registers for the next cycle
  assign reference_row = stage2_valid ? 4'd0 : broadcast_count[3:0];

  // --------------------------------------------------------------------------
  // Window storage
  // --------------------------------------------------------------------------

  // Row 0 holds the oldest 8 samples. The storage shifts one sample a slot
  // and holds otherwise, and the broadcast row is read through a select.
  logic [1:0]       window_clk;
  logic [1:0][7:0]  oldest_sample;

  for (genvar a = 0; a < 2; a++) begin : g_antenna
    logic [63:0] window [ROWS];

    slss_clock_gate u_gate (
      .clk         (clk),
      .enable      (stage2_valid),
      .test_enable (scan_en),
      .gated_clk   (window_clk[a])
    );

    // Shift by one sample
    always_ff @(posedge window_clk[a]) begin
      for (int r = 0; r < ROWS - 1; r++) begin
        window[r] <= {window[r+1][7:0], window[r][63:8]};
      end
      window[ROWS-1] <= {stage2_sample[a], window[ROWS-1][63:8]};
    end

    assign row_samples[a]   = window[row_number];
    assign oldest_sample[a] = window[0][7:0];
  end

  // --------------------------------------------------------------------------
  // Window energy
  // --------------------------------------------------------------------------

  // The storage has no reset, so the oldest sample counts only once 128
  // samples have been shifted in since reset.
  logic [8:0]       energy_step [2];
  logic [14:0]      energy [2];
  logic [7:0]       fill_count;

  // Samples shifted in since reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_count <= '0;
    end else if (stage2_valid && !fill_count[7]) begin
      fill_count <= fill_count + 8'd1;
    end
  end

  // Energy change at the shift
  always_ff @(posedge clk) begin
    if (stage2_valid) begin
      for (int a = 0; a < 2; a++) begin
        energy_step[a] <= 9'(sample_energy(stage2_sample[a]))
                          - (fill_count[7] ? 9'(sample_energy(oldest_sample[a])) : 9'd0);
      end
    end
  end

  // Running energy
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      energy[0] <= '0;
      energy[1] <= '0;
    end else if (row_first) begin
      for (int a = 0; a < 2; a++) begin
        energy[a] <= energy[a] + 15'(signed'(energy_step[a]));
      end
    end
  end

  always_comb begin
    for (int a = 0; a < 2; a++) begin
      slot_energy[a] = {1'b0, energy[a]};
    end
  end

endmodule
