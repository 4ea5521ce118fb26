// ============================================================================
// slss_sss_detector.sv
// S-SSS DFT, differential bin store and N_ID,1 search
// ============================================================================

module slss_sss_detector
  import slss_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  config_t               cfg,
  input  logic [LAG_W-1:0]      ring_write_lag,

  input  logic                  sss_arm_valid,
  input  logic [LAG_W-1:0]      sss_arm_lag,
  input  logic [SUBFRAME_W-1:0] sss_arm_subframe,
  input  logic [INDEX_W-1:0]    sss_arm_index,
  input  logic                  sss_arm_seq,
  output logic                  sss_busy,

  output logic                  sss_done,
  output logic [9:0]            sss_id,
  output logic [21:0]           sss_metric,
  output logic [LAG_W-1:0]      sss_lag,
  output logic [SUBFRAME_W-1:0] sss_subframe,
  output logic [INDEX_W-1:0]    sss_index,
  output logic                  sss_overrun,

  output logic                  sss_read_request,
  output logic [LAG_W-2:0]      sss_read_pair,
  input  logic                  sss_read_overrun,
  input  logic                  sss_read_valid,
  input  logic [127:0]          sss_read_data
);

  // ---------------------------------------------------------------------------
  // Widths and scaling
  // ---------------------------------------------------------------------------
  localparam int DFT_W      = 6;
  localparam int MULTIPLE_W = DFT_W + 2;
  localparam int PAIR_W     = MULTIPLE_W + 1;
  localparam int PART_W     = 15;
  localparam int BIN_W      = 8;
  localparam int BIN_SHIFT  = 3;
  localparam int DIFF_ACC_W = 2 * BIN_W + 2;
  localparam int DIFF_W     = 8;
  localparam int DIFF_SHIFT = 7;
  localparam int SUM_W      = DIFF_W + 7;

  localparam int HALF_BINS    = 63;
  localparam int CANDIDATES   = 16;
  localparam int PASS_STEPS   = 127;
  localparam int GROUP_PASSES = 7;
  localparam int PASSES       = 21;

  localparam int DFT_MAX  = (1 << (DFT_W - 1)) - 1;
  localparam int BIN_MAX  = (1 << (BIN_W - 1)) - 1;
  localparam int DIFF_MAX = (1 << (DIFF_W - 1)) - 1;

  // ---------------------------------------------------------------------------
  // Sequence windows at the first pass
  // ---------------------------------------------------------------------------
  // Bit i holds x1(p + i) or x0(p + i) of TS 38.211, section 8.4.2.2, for the
  // start position p given in each name (positions modulo 127).
  localparam logic [16:0] X1_FROM_63  = 17'b10110110010010001;
  localparam logic [16:0] X1_FROM_125 = 17'b11000001000000111;
  localparam logic [6:0]  X0_FROM_63  = 7'b0010101;
  localparam logic [6:0]  X0_FROM_68  = 7'b1010000;
  localparam logic [6:0]  X0_FROM_125 = 7'b0000100;
  localparam logic [6:0]  X0_FROM_3   = 7'b0010000;

  // ---------------------------------------------------------------------------
  // Helpers
  // ---------------------------------------------------------------------------
  // Twiddle of three levels, round(3 * cos(2 * pi * phase / 128)), as a
  // magnitude and a sign
  function automatic logic [2:0] twiddle(input logic [6:0] phase);
    logic [5:0] r;
    logic [1:0] magnitude;
    r = phase[5] ? 6'd32 - {1'b0, phase[4:0]} : {1'b0, phase[4:0]};
    if (r < 6'd12) begin
      magnitude = 2'd3;
    end else if (r < 6'd22) begin
      magnitude = 2'd2;
    end else if (r < 6'd29) begin
      magnitude = 2'd1;
    end else begin
      magnitude = 2'd0;
    end
    return {phase[6] ^ phase[5], magnitude};
  endfunction

  function automatic logic signed [MULTIPLE_W-1:0] multiple(input logic signed [DFT_W-1:0] sample,
                                                            input logic signed [MULTIPLE_W-1:0] triple,
                                                            input logic [2:0] code);
    logic signed [MULTIPLE_W-1:0] magnitude;
    case (code[1:0])
      2'd0:    magnitude = '0;
      2'd1:    magnitude = MULTIPLE_W'(sample);
      2'd2:    magnitude = MULTIPLE_W'(sample) <<< 1;
      default: magnitude = triple;
    endcase
    return code[2] ? -magnitude : magnitude;
  endfunction

  function automatic logic signed [DFT_W-1:0] reduce(input logic [15:0] sample, input logic [3:0] shift);
    logic signed [15:0] shifted;
    shifted = $signed(sample) >>> shift;
    if (shifted > 16'(DFT_MAX)) begin
      return DFT_W'(DFT_MAX);
    end else if (shifted < -16'(DFT_MAX)) begin
      return -DFT_W'(DFT_MAX);
    end
    return shifted[DFT_W-1:0];
  endfunction

  function automatic logic signed [BIN_W-1:0] scale_bin(input logic signed [PART_W:0] value);
    logic signed [PART_W:0] shifted;
    shifted = value >>> BIN_SHIFT;
    if (shifted > (PART_W + 1)'(BIN_MAX)) begin
      return BIN_W'(BIN_MAX);
    end else if (shifted < -(PART_W + 1)'(BIN_MAX)) begin
      return -BIN_W'(BIN_MAX);
    end
    return shifted[BIN_W-1:0];
  endfunction

  function automatic logic signed [DIFF_W-1:0] scale_diff(input logic signed [DIFF_ACC_W-1:0] value);
    logic signed [DIFF_ACC_W-1:0] shifted;
    shifted = value >>> DIFF_SHIFT;
    if (shifted > DIFF_ACC_W'(DIFF_MAX)) begin
      return DIFF_W'(DIFF_MAX);
    end else if (shifted < -DIFF_ACC_W'(DIFF_MAX)) begin
      return -DIFF_W'(DIFF_MAX);
    end
    return shifted[DIFF_W-1:0];
  endfunction

  // ===========================================================================
  // Control
  // ===========================================================================
  typedef enum logic [2:0] {
    IDLE,
    WAIT,
    DFT,
    DRAIN,
    SEARCH,
    FLUSH
  } state_t;

  state_t state;

  logic [LAG_W-1:0]      target_lag;
  logic [SUBFRAME_W-1:0] target_subframe;
  logic [INDEX_W-1:0]    target_index;
  logic                  target_seq;
  logic [3:0]            sample_shift;
  logic [LAG_W-2:0]      first_pair;
  logic [LAG_W-1:0]      symbol_end;

  logic [5:0] request_count;
  logic [5:0] request_bin;
  logic       request_last;
  logic [3:0] flush_count;
  logic       diff_complete;
  logic       search_complete;
  logic       arm_accept;
  logic       abort;

  logic [LAG_W-1:0] write_lag;
  logic [LAG_W-1:0] end_distance;
  logic [LAG_W-1:0] symbol_start;

  assign arm_accept = sss_arm_valid && (state == IDLE);
  assign abort      = sss_read_overrun && (state == DFT || state == DRAIN);
  assign request_last = (request_count == 6'd63) && (request_bin == 6'd63);

  // Start once the last lag of the DFT window is written
  assign end_distance = write_lag - symbol_end;

  always_ff @(posedge clk) begin
    write_lag <= ring_write_lag;
  end

  // Window starts at the even lag at or before the symbol, inside its CP
  assign symbol_start = sss_arm_lag + LAG_W'(SSS_OFFSET);

  always_ff @(posedge clk) begin
    if (arm_accept) begin
      target_lag      <= sss_arm_lag;
      target_subframe <= sss_arm_subframe;
      target_index    <= sss_arm_index;
      target_seq      <= sss_arm_seq;
      sample_shift    <= (cfg.window_shift > 4'd2) ? cfg.window_shift - 4'd2 : 4'd0;
      first_pair      <= symbol_start[LAG_W-1:1];
      symbol_end      <= {symbol_start[LAG_W-1:1], 1'b0} + LAG_W'(SPSS_LENGTH - 1);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= IDLE;
      request_count <= '0;
      request_bin   <= '0;
      flush_count <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (arm_accept) begin
            state <= WAIT;
          end
        end

        WAIT: begin
          if (!end_distance[LAG_W-1]) begin
            state       <= DFT;
            request_count <= '0;
            request_bin   <= '0;
          end
        end

        DFT: begin
          if (abort) begin
            state <= FLUSH;
          end else begin
            request_count <= request_count + 6'd1;
            if (request_count == 6'd63) begin
              request_bin <= request_bin + 6'd1;
            end
            if (request_last) begin
              state <= DRAIN;
            end
          end
        end

        DRAIN: begin
          if (abort) begin
            state <= FLUSH;
          end else if (diff_complete) begin
            state <= SEARCH;
          end
        end

        SEARCH: begin
          if (search_complete) begin
            state <= IDLE;
          end
        end

        default: begin
          flush_count <= flush_count + 4'd1;
          if (flush_count == 4'd15) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  assign sss_busy         = (state != IDLE);
  assign sss_read_request = (state == DFT) && !abort;
  assign sss_read_pair    = first_pair + (LAG_W - 1)'(request_count);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sss_overrun <= 1'b0;
    end else begin
      sss_overrun <= abort;
    end
  end

  // ===========================================================================
  // DFT
  // ===========================================================================
  // Bins m and -m share their real products, so one pass over the symbol
  // gives both. Bin b holds S-SSS element b + 63.
  logic       computing;
  logic [5:0] sample_pair;
  logic [5:0] dft_bin;
  logic [6:0] phase_even;
  logic [6:0] phase_odd;

  assign computing = (state == DFT || state == DRAIN);
  assign phase_odd = phase_even + {1'b0, dft_bin};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_pair <= '0;
      dft_bin     <= '0;
      phase_even  <= '0;
    end else if (state == WAIT) begin
      sample_pair <= '0;
      dft_bin     <= '0;
      phase_even  <= '0;
    end else if (computing && sss_read_valid) begin
      sample_pair <= sample_pair + 6'd1;
      if (sample_pair == 6'd63) begin
        dft_bin    <= dft_bin + 6'd1;
        phase_even <= '0;
      end else begin
        phase_even <= phase_even + {dft_bin, 1'b0};
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 1: samples and twiddles
  // ---------------------------------------------------------------------------
  // Sample k of antenna a is sample_real/imag[2 * a + k]
  logic signed [DFT_W-1:0] sample_real [4];
  logic signed [DFT_W-1:0] sample_imag [4];
  logic [2:0]              cosine_even;
  logic [2:0]              sine_even;
  logic [2:0]              cosine_odd;
  logic [2:0]              sine_odd;
  logic                    stage1_valid;
  logic                    stage1_first;
  logic                    stage1_last;

  always_ff @(posedge clk) begin
    for (int ring = 0; ring < 4; ring++) begin
      sample_real[ring] <= reduce(sss_read_data[32 * ring + 16 +: 16], sample_shift);
      sample_imag[ring] <= reduce(sss_read_data[32 * ring +: 16], sample_shift);
    end
    cosine_even <= twiddle(phase_even);
    sine_even   <= twiddle(phase_even - 7'd32);
    cosine_odd  <= twiddle(phase_odd);
    sine_odd    <= twiddle(phase_odd - 7'd32);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage1_first <= 1'b0;
      stage1_last  <= 1'b0;
    end else begin
      stage1_valid <= computing && sss_read_valid;
      stage1_first <= (sample_pair == 6'd0);
      stage1_last  <= (sample_pair == 6'd63);
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 2: products summed over the lag pair
  // ---------------------------------------------------------------------------
  // Per antenna: real x cos, imag x sin, imag x cos, real x sin
  logic signed [MULTIPLE_W-1:0] triple_real [4];
  logic signed [MULTIPLE_W-1:0] triple_imag [4];
  logic signed [PAIR_W-1:0]     real_cosine [2];
  logic signed [PAIR_W-1:0]     imag_sine   [2];
  logic signed [PAIR_W-1:0]     imag_cosine [2];
  logic signed [PAIR_W-1:0]     real_sine   [2];
  logic                         stage2_valid;
  logic                         stage2_first;
  logic                         stage2_last;

  always_comb begin
    for (int ring = 0; ring < 4; ring++) begin
      triple_real[ring] = MULTIPLE_W'(sample_real[ring]) + (MULTIPLE_W'(sample_real[ring]) <<< 1);
      triple_imag[ring] = MULTIPLE_W'(sample_imag[ring]) + (MULTIPLE_W'(sample_imag[ring]) <<< 1);
    end
  end

  always_ff @(posedge clk) begin
    for (int antenna = 0; antenna < 2; antenna++) begin
      real_cosine[antenna] <= PAIR_W'(multiple(sample_real[2 * antenna], triple_real[2 * antenna], cosine_even))
                            + multiple(sample_real[2 * antenna + 1], triple_real[2 * antenna + 1], cosine_odd);
      imag_sine[antenna]   <= PAIR_W'(multiple(sample_imag[2 * antenna], triple_imag[2 * antenna], sine_even))
                            + multiple(sample_imag[2 * antenna + 1], triple_imag[2 * antenna + 1], sine_odd);
      imag_cosine[antenna] <= PAIR_W'(multiple(sample_imag[2 * antenna], triple_imag[2 * antenna], cosine_even))
                            + multiple(sample_imag[2 * antenna + 1], triple_imag[2 * antenna + 1], cosine_odd);
      real_sine[antenna]   <= PAIR_W'(multiple(sample_real[2 * antenna], triple_real[2 * antenna], sine_even))
                            + multiple(sample_real[2 * antenna + 1], triple_real[2 * antenna + 1], sine_odd);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage2_valid <= 1'b0;
      stage2_first <= 1'b0;
      stage2_last  <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
      stage2_first <= stage1_first;
      stage2_last  <= stage1_last;
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 3: partial sums over the symbol
  // ---------------------------------------------------------------------------
  logic signed [PART_W-1:0] sum_real_cosine [2];
  logic signed [PART_W-1:0] sum_imag_sine   [2];
  logic signed [PART_W-1:0] sum_imag_cosine [2];
  logic signed [PART_W-1:0] sum_real_sine   [2];
  logic                     bin_complete;

  always_ff @(posedge clk) begin
    if (stage2_valid) begin
      for (int antenna = 0; antenna < 2; antenna++) begin
        sum_real_cosine[antenna] <= (stage2_first ? '0 : sum_real_cosine[antenna]) + PART_W'(real_cosine[antenna]);
        sum_imag_sine[antenna]   <= (stage2_first ? '0 : sum_imag_sine[antenna]) + PART_W'(imag_sine[antenna]);
        sum_imag_cosine[antenna] <= (stage2_first ? '0 : sum_imag_cosine[antenna]) + PART_W'(imag_cosine[antenna]);
        sum_real_sine[antenna]   <= (stage2_first ? '0 : sum_real_sine[antenna]) + PART_W'(real_sine[antenna]);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bin_complete <= 1'b0;
    end else begin
      bin_complete <= stage2_valid && stage2_last && computing;
    end
  end

  // ---------------------------------------------------------------------------
  // Bin capture
  // ---------------------------------------------------------------------------
  // Bin +m is (RC + IS, IC - RS) and bin -m is (RC - IS, IC + RS). Index 0
  // is bin +m and 1 is bin -m.
  logic signed [BIN_W-1:0] current_real  [2][2];
  logic signed [BIN_W-1:0] current_imag  [2][2];
  logic signed [BIN_W-1:0] previous_real [2][2];
  logic signed [BIN_W-1:0] previous_imag [2][2];
  logic [5:0]              captured_bins;
  logic                    diff_start;

  always_ff @(posedge clk) begin
    if (bin_complete) begin
      for (int antenna = 0; antenna < 2; antenna++) begin
        current_real[antenna][0] <= scale_bin((PART_W + 1)'(sum_real_cosine[antenna]) + sum_imag_sine[antenna]);
        current_imag[antenna][0] <= scale_bin((PART_W + 1)'(sum_imag_cosine[antenna]) - sum_real_sine[antenna]);
        current_real[antenna][1] <= scale_bin((PART_W + 1)'(sum_real_cosine[antenna]) - sum_imag_sine[antenna]);
        current_imag[antenna][1] <= scale_bin((PART_W + 1)'(sum_imag_cosine[antenna]) + sum_real_sine[antenna]);
        for (int side = 0; side < 2; side++) begin
          previous_real[antenna][side] <= current_real[antenna][side];
          previous_imag[antenna][side] <= current_imag[antenna][side];
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      captured_bins <= '0;
      diff_start    <= 1'b0;
    end else begin
      if (state == WAIT) begin
        captured_bins <= '0;
      end else if (bin_complete) begin
        captured_bins <= captured_bins + 6'd1;
      end
      diff_start <= bin_complete && (captured_bins != 6'd0);
    end
  end

  // ===========================================================================
  // Differential bins
  // ===========================================================================
  // The search uses the real part of D[n] = sum over antennas of
  // Y[n + 1] * conj(Y[n]). Bin pair m gives D[62 + m] from bins m and m - 1,
  // and D[63 - m] from bins -(m - 1) and -m. Eight products run through one
  // multiplier: step bit 2 picks the upper or lower element, bit 1 the
  // antenna and bit 0 the real or imaginary product.
  logic       diff_running;
  logic [2:0] diff_step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      diff_running <= 1'b0;
      diff_step    <= '0;
    end else if (!computing) begin
      diff_running <= 1'b0;
      diff_step    <= '0;
    end else if (diff_start) begin
      diff_running <= 1'b1;
      diff_step    <= '0;
    end else if (diff_running) begin
      diff_step <= diff_step + 3'd1;
      if (diff_step == 3'd7) begin
        diff_running <= 1'b0;
      end
    end
  end

  logic signed [BIN_W-1:0] operand_x;
  logic signed [BIN_W-1:0] operand_y;
  logic                    diff_side;
  logic                    diff_antenna;
  logic                    diff_term;

  assign diff_side    = diff_step[2];
  assign diff_antenna = diff_step[1];
  assign diff_term    = diff_step[0];

  always_comb begin
    if (!diff_term) begin
      operand_x = current_real[diff_antenna][diff_side];
      operand_y = previous_real[diff_antenna][diff_side];
    end else begin
      operand_x = current_imag[diff_antenna][diff_side];
      operand_y = previous_imag[diff_antenna][diff_side];
    end
  end

  logic signed [BIN_W-1:0]       multiply_x;
  logic signed [BIN_W-1:0]       multiply_y;
  logic signed [2*BIN_W-1:0]     product;
  logic signed [DIFF_ACC_W-1:0]  diff_sum;
  logic [2:0]                    multiply_valid;
  logic [1:0]                    multiply_first;
  logic [2:0]                    multiply_final;
  logic [2:0]                    multiply_side;

  always_ff @(posedge clk) begin
    multiply_x <= operand_x;
    multiply_y <= operand_y;
    product    <= multiply_x * multiply_y;
    if (multiply_first[1]) begin
      diff_sum <= DIFF_ACC_W'(product);
    end else begin
      diff_sum <= diff_sum + product;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      multiply_valid <= '0;
      multiply_first <= '0;
      multiply_final <= '0;
      multiply_side  <= '0;
    end else begin
      multiply_valid <= {multiply_valid[1:0], diff_running && computing};
      multiply_first <= {multiply_first[0], diff_step[1:0] == 2'b00};
      multiply_final <= {multiply_final[1:0], diff_step[1:0] == 2'b11};
      multiply_side  <= {multiply_side[1:0], diff_side};
    end
  end

  // ---------------------------------------------------------------------------
  // Bin store
  // ---------------------------------------------------------------------------
  // Two shift registers of 63 elements. The upper one fills with D[63] to
  // D[125] and the lower one with D[62] down to D[0]; each rotates once per
  // search pass with its head in element 0.
  logic                              diff_ready;
  logic                              diff_side_ready;
  logic signed [DIFF_W-1:0]          diff_value;
  logic [5:0]                        lower_count;
  logic                              upper_push;
  logic                              lower_push;
  logic                              upper_rotate;
  logic                              lower_rotate;
  logic [HALF_BINS-1:0][DIFF_W-1:0]  upper_store;
  logic [HALF_BINS-1:0][DIFF_W-1:0]  lower_store;
  logic                              upper_clock;
  logic                              lower_clock;

  always_ff @(posedge clk) begin
    diff_value <= scale_diff(diff_sum);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      diff_ready      <= 1'b0;
      diff_side_ready <= 1'b0;
      lower_count     <= '0;
    end else begin
      diff_ready      <= multiply_valid[2] && multiply_final[2] && computing;
      diff_side_ready <= multiply_side[2];
      if (state == WAIT) begin
        lower_count <= '0;
      end else if (lower_push) begin
        lower_count <= lower_count + 6'd1;
      end
    end
  end

  assign upper_push    = diff_ready && !diff_side_ready;
  assign lower_push    = diff_ready && diff_side_ready;
  assign diff_complete = (lower_count == 6'(HALF_BINS));

  slss_clock_gate u_upper_gate (
    .clk         (clk),
    .enable      (upper_push || upper_rotate),
    .test_enable (scan_en),
    .gated_clk   (upper_clock)
  );

  slss_clock_gate u_lower_gate (
    .clk         (clk),
    .enable      (lower_push || lower_rotate),
    .test_enable (scan_en),
    .gated_clk   (lower_clock)
  );

  always_ff @(posedge upper_clock) begin
    upper_store[HALF_BINS-2:0] <= upper_store[HALF_BINS-1:1];
    upper_store[HALF_BINS-1]   <= upper_push ? diff_value : upper_store[0];
  end

  always_ff @(posedge lower_clock) begin
    lower_store[HALF_BINS-2:0] <= lower_store[HALF_BINS-1:1];
    lower_store[HALF_BINS-1]   <= lower_push ? diff_value : lower_store[0];
  end

  // ===========================================================================
  // Search
  // ===========================================================================
  // A pass tests 16 consecutive m1 values against all 126 elements: 63 steps
  // on the upper half, 63 on the lower half and one empty step for the
  // missing element 126, so every window makes a full turn of 127 places.
  // The upper windows step forward from n = 63 and the lower ones backward
  // from n = 125. Between passes the x1 windows advance 16 places (31 at a
  // change of group, from m1 = 96 back to 0) and the x0 windows 15 places at
  // a change of group, while the finished sums are compared one a cycle.
  logic       search_run;
  logic [6:0] step;
  logic [4:0] stall;
  logic [4:0] pass;
  logic [2:0] group_pass;
  logic [8:0] pass_base;
  logic       group_change;
  logic       last_pass;
  logic [4:0] x1_stall_steps;

  logic [16:0] upper_x1;
  logic [16:0] lower_x1;
  logic [6:0]  upper_x0;
  logic [6:0]  lower_x0;

  logic        on_upper;
  logic        window_forward;
  logic        window_backward;
  logic        x0_forward;

  assign group_change   = (group_pass == 3'(GROUP_PASSES - 1));
  assign last_pass      = (pass == 5'(PASSES - 1));
  assign x1_stall_steps = group_change ? 5'd31 : 5'd16;
  assign on_upper       = (step < 7'(HALF_BINS));

  assign upper_rotate    = (state == SEARCH) && search_run && on_upper;
  assign lower_rotate    = (state == SEARCH) && search_run && !on_upper && (step != 7'(PASS_STEPS - 1));
  assign window_backward = (state == SEARCH) && search_run;
  assign window_forward  = (state == SEARCH) && !search_run && (stall < x1_stall_steps);
  assign x0_forward      = (state == SEARCH) && !search_run && group_change && (stall < 5'd15);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      search_run <= 1'b0;
      step       <= '0;
      stall      <= '0;
      pass       <= '0;
      group_pass <= '0;
      pass_base  <= '0;
    end else if (state != SEARCH) begin
      search_run <= 1'b1;
      step       <= '0;
      stall      <= '0;
      pass       <= '0;
      group_pass <= '0;
      pass_base  <= '0;
    end else if (search_run) begin
      step <= step + 7'd1;
      if (step == 7'(PASS_STEPS - 1)) begin
        step       <= '0;
        search_run <= 1'b0;
      end
    end else begin
      stall <= stall + 5'd1;
      if (stall == x1_stall_steps - 5'd1) begin
        stall      <= '0;
        search_run <= 1'b1;
        pass       <= pass + 5'd1;
        pass_base  <= pass_base + 9'd16;
        group_pass <= group_change ? 3'd0 : group_pass + 3'd1;
      end
    end
  end

  assign search_complete = (state == SEARCH) && !search_run && last_pass && (stall == 5'(CANDIDATES + 1));

  // ---------------------------------------------------------------------------
  // Sequence windows
  // ---------------------------------------------------------------------------
  // x0(i + 7) = x0(i + 4) + x0(i) and x1(i + 7) = x1(i + 1) + x1(i), modulo 2
  always_ff @(posedge clk) begin
    if (state != SEARCH) begin
      upper_x1 <= X1_FROM_63;
      lower_x1 <= X1_FROM_125;
      upper_x0 <= target_seq ? X0_FROM_68 : X0_FROM_63;
      lower_x0 <= target_seq ? X0_FROM_3 : X0_FROM_125;
    end else begin
      if (search_run || window_forward) begin
        upper_x1 <= {upper_x1[11] ^ upper_x1[10], upper_x1[16:1]};
      end
      if (search_run || x0_forward) begin
        upper_x0 <= {upper_x0[4] ^ upper_x0[0], upper_x0[6:1]};
      end
      if (window_backward) begin
        lower_x1 <= {lower_x1[15:0], lower_x1[6] ^ lower_x1[0]};
        lower_x0 <= {lower_x0[5:0], lower_x0[6] ^ lower_x0[3]};
      end
      if (window_forward) begin
        lower_x1 <= {lower_x1[11] ^ lower_x1[10], lower_x1[16:1]};
      end
      if (x0_forward) begin
        lower_x0 <= {lower_x0[4] ^ lower_x0[0], lower_x0[6:1]};
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Signs and element
  // ---------------------------------------------------------------------------
  // Candidate c multiplies element n by d(n) d(n + 1), which is negative
  // when x0 or x1 changes between the two positions (but not both).
  logic signed [DIFF_W-1:0]  element;
  logic [CANDIDATES-1:0]     element_negate;
  logic                      element_valid;
  logic                      element_first;
  logic [16:0]               active_x1;
  logic                      active_x0_change;

  assign active_x1        = on_upper ? upper_x1 : lower_x1;
  assign active_x0_change = on_upper ? upper_x0[0] ^ upper_x0[1] : lower_x0[0] ^ lower_x0[1];

  always_ff @(posedge clk) begin
    element <= on_upper ? upper_store[0] : lower_store[0];
    for (int candidate = 0; candidate < CANDIDATES; candidate++) begin
      element_negate[candidate] <= active_x0_change ^ active_x1[candidate] ^ active_x1[candidate + 1];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      element_valid <= 1'b0;
      element_first <= 1'b0;
    end else begin
      element_valid <= (state == SEARCH) && search_run && (step != 7'(PASS_STEPS - 1));
      element_first <= (step == 7'd0);
    end
  end

  // ---------------------------------------------------------------------------
  // Candidate sums
  // ---------------------------------------------------------------------------
  // One adder each: the element is inverted and the carry set to subtract
  logic signed [SUM_W-1:0] candidate_sum [CANDIDATES];

  always_ff @(posedge clk) begin
    if (element_valid) begin
      for (int candidate = 0; candidate < CANDIDATES; candidate++) begin
        candidate_sum[candidate] <= (element_first ? '0 : candidate_sum[candidate])
                                  + (element_negate[candidate] ? ~SUM_W'(element) : SUM_W'(element))
                                  + SUM_W'(element_negate[candidate]);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Compare
  // ---------------------------------------------------------------------------
  // The metric is the real part of the candidate sum, whose phase is near
  // zero for the transmitted identity. Candidates are compared in rising
  // N_ID,1 and only a larger sum replaces the best, so a tie keeps the
  // lower identity.
  logic                     compare_valid;
  logic signed [SUM_W-1:0]  compare_sum;
  logic [8:0]               compare_id;
  logic signed [SUM_W-1:0]  best_sum;
  logic [8:0]               best_id;

  always_ff @(posedge clk) begin
    compare_sum <= candidate_sum[stall[3:0]];
    compare_id  <= pass_base + 9'(stall[3:0]);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compare_valid <= 1'b0;
      best_sum      <= '0;
      best_id       <= '0;
    end else begin
      compare_valid <= (state == SEARCH) && !search_run && (stall < 5'(CANDIDATES));
      if (state != SEARCH) begin
        best_sum <= {1'b1, {(SUM_W - 1){1'b0}}};
        best_id  <= '0;
      end else if (compare_valid && (compare_sum > best_sum)) begin
        best_sum <= compare_sum;
        best_id  <= compare_id;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Result
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sss_done     <= 1'b0;
      sss_id       <= '0;
      sss_metric   <= '0;
      sss_lag      <= '0;
      sss_subframe <= '0;
      sss_index    <= '0;
    end else begin
      sss_done <= search_complete;
      if (search_complete) begin
        sss_id       <= 10'(best_id) + (target_seq ? 10'd336 : 10'd0);
        sss_metric   <= best_sum[SUM_W-1] ? '0 : 22'(best_sum);
        sss_lag      <= target_lag;
        sss_subframe <= target_subframe;
        sss_index    <= target_index;
      end
    end
  end

endmodule
