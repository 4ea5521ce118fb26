// ============================================================================
// slss_decimator.sv
// Three half-band stages, 30.72 to 3.84 Msps
// ============================================================================

module slss_decimator
  import slss_filter_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        rx_held,

  input  logic        fifo_valid,
  input  logic [25:0] fifo_data,
  output logic        fifo_ready,

  output logic        dec_valid,
  output logic        dec_sof,
  output logic [11:0] dec_index,
  output logic [15:0] dec_i,
  output logic [15:0] dec_q
);

  // ---------------------------------------------------------------------------
  // Coefficients as flat vectors
  // ---------------------------------------------------------------------------
  function automatic logic [16*HB1_TAPS-1:0] stage1_coefficients();
    for (int tap = 0; tap < HB1_TAPS; tap++) begin
      stage1_coefficients[16*tap +: 16] = HB1_COEF[tap];
    end
  endfunction

  function automatic logic [16*HB2_TAPS-1:0] stage2_coefficients();
    for (int tap = 0; tap < HB2_TAPS; tap++) begin
      stage2_coefficients[16*tap +: 16] = HB2_COEF[tap];
    end
  endfunction

  function automatic logic [16*HB3_TAPS-1:0] stage3_coefficients();
    for (int tap = 0; tap < HB3_TAPS; tap++) begin
      stage3_coefficients[16*tap +: 16] = HB3_COEF[tap];
    end
  endfunction

  // ---------------------------------------------------------------------------
  // FIFO words
  // ---------------------------------------------------------------------------
  // One word every other cycle at most, so that stage 1 has four cycles for
  // each output. Words arrive every 2.5 cycles, so the FIFO still drains.
  logic       pop;
  logic       word_sof;
  logic       locked;
  logic       accept;
  logic [2:0] sample_phase;
  logic       restart;
  logic       flush;

  // The valid bit (fifo_data[24]) is not read, since invalid pairs arrive as zero
  assign pop      = fifo_valid & fifo_ready;
  assign word_sof = fifo_data[25];
  assign accept   = pop & (locked | word_sof) & ~rx_held;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_ready <= 1'b1;
    end else begin
      fifo_ready <= ~pop;
    end
  end

  // Samples before the first start-of-subframe flag after a reset are dropped
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      locked <= 1'b0;
    end else if (rx_held) begin
      locked <= 1'b0;
    end else if (pop && word_sof) begin
      locked <= 1'b1;
    end
  end

  // A flag on the running phase only restarts the index. One off that phase
  // flushes the chain, which drops the outputs still in the stages and starts
  // again from empty history at the flag, as after a reset.
  assign restart = accept & word_sof & locked & (sample_phase != 3'd0);
  assign flush   = rx_held | restart;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_phase <= '0;
    end else if (accept) begin
      sample_phase <= word_sof ? 3'd1 : sample_phase + 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Stages
  // ---------------------------------------------------------------------------
  logic        stage1_valid;
  logic        stage1_sof;
  logic [15:0] stage1_i;
  logic [15:0] stage1_q;
  logic        stage2_valid;
  logic        stage2_sof;
  logic [15:0] stage2_i;
  logic [15:0] stage2_q;
  logic        stage3_valid;
  logic        stage3_sof;

  slss_half_band #(
    .TAPS  (HB1_TAPS),
    .COEF  (stage1_coefficients()),
    .IN_W  (HB_IN_W),
    .SHIFT (HB1_OUT_SHIFT),
    .PHASE (HB1_PHASE)
  ) u_stage1 (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .flush     (flush),
    .in_valid  (accept),
    .in_sof    (word_sof),
    .in_i      (fifo_data[23:12]),
    .in_q      (fifo_data[11:0]),
    .out_valid (stage1_valid),
    .out_sof   (stage1_sof),
    .out_i     (stage1_i),
    .out_q     (stage1_q)
  );

  slss_half_band #(
    .TAPS  (HB2_TAPS),
    .COEF  (stage2_coefficients()),
    .IN_W  (HB_OUT_W),
    .SHIFT (HB2_OUT_SHIFT),
    .PHASE (HB2_PHASE)
  ) u_stage2 (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .flush     (flush),
    .in_valid  (stage1_valid & ~restart),
    .in_sof    (stage1_sof),
    .in_i      (stage1_i),
    .in_q      (stage1_q),
    .out_valid (stage2_valid),
    .out_sof   (stage2_sof),
    .out_i     (stage2_i),
    .out_q     (stage2_q)
  );

  slss_half_band #(
    .TAPS  (HB3_TAPS),
    .COEF  (stage3_coefficients()),
    .IN_W  (HB_OUT_W),
    .SHIFT (HB3_OUT_SHIFT),
    .PHASE (HB3_PHASE)
  ) u_stage3 (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .flush     (flush),
    .in_valid  (stage2_valid & ~restart),
    .in_sof    (stage2_sof),
    .in_i      (stage2_i),
    .in_q      (stage2_q),
    .out_valid (stage3_valid),
    .out_sof   (stage3_sof),
    .out_i     (dec_i),
    .out_q     (dec_q)
  );

  // ---------------------------------------------------------------------------
  // Sample index
  // ---------------------------------------------------------------------------
  logic [11:0] next_index;

  assign dec_valid = stage3_valid;
  assign dec_sof   = stage3_sof;
  assign dec_index = stage3_sof ? 12'd0 : next_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_index <= '0;
    end else if (stage3_valid) begin
      next_index <= (dec_index == 12'd3839) ? 12'd0 : dec_index + 1'b1;
    end
  end

endmodule
