// ============================================================================
// slss_half_band.sv
// Time-shared half-band decimate-by-two stage
// ============================================================================

module slss_half_band #(
  parameter int                 TAPS  = 7,
  parameter logic [16*TAPS-1:0] COEF  = '0,
  parameter int                 IN_W  = 12,
  parameter int                 SHIFT = 11,
  parameter int                 PHASE = 0
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   flush,

  input  logic                   in_valid,
  input  logic                   in_sof,
  input  logic signed [IN_W-1:0] in_i,
  input  logic signed [IN_W-1:0] in_q,

  output logic                   out_valid,
  output logic                   out_sof,
  output logic signed [15:0]     out_i,
  output logic signed [15:0]     out_q
);

  // ---------------------------------------------------------------------------
  // Sizes
  // ---------------------------------------------------------------------------
  // Only the even taps and the centre tap are nonzero. Each output takes one
  // product a cycle, I and Q alternating, over the symmetric pairs, so the
  // inputs that start outputs must come at least STEPS cycles apart.
  localparam int PAIRS   = (TAPS + 1) / 4;
  localparam int CENTRE  = (TAPS - 1) / 2;
  localparam int STEPS   = 2 * PAIRS;
  localparam int INDEX_W = $clog2(STEPS);

  function automatic int coefficient(int tap);
    return int'($signed(COEF[16*tap +: 16]));
  endfunction

  function automatic int coefficient_width();
    int largest = 0;
    for (int j = 0; j < PAIRS; j++) begin
      largest = (coefficient(2*j) > largest) ? coefficient(2*j) : largest;
      largest = (-coefficient(2*j) > largest) ? -coefficient(2*j) : largest;
    end
    return $clog2(largest + 1) + 1;
  endfunction

  function automatic int gain_bits();
    int total = 0;
    for (int tap = 0; tap < TAPS; tap++) begin
      total += (coefficient(tap) < 0) ? -coefficient(tap) : coefficient(tap);
    end
    return $clog2(total + 1);
  endfunction

  localparam int COEF_W = coefficient_width();
  localparam int SUM_W  = IN_W + 1;
  localparam int ACC_W  = IN_W + gain_bits() + 1;

  localparam logic signed [ACC_W-1:0] ROUNDING    = ACC_W'(1) <<< (SHIFT - 1);
  localparam logic signed [ACC_W-1:0] CENTRE_COEF = ACC_W'(coefficient(CENTRE));

  // ---------------------------------------------------------------------------
  // Input phase
  // ---------------------------------------------------------------------------
  // A flush drops everything before this cycle's input, which then starts
  // the stage as its first sample.
  logic odd;
  logic parity;
  logic to_pairs;
  logic to_centre;
  logic sof_pending;
  logic trigger_sof;

  assign parity      = ~in_sof & ~flush & odd;
  assign to_pairs    = in_valid & (parity == PHASE[0]);
  assign to_centre   = in_valid & (parity != PHASE[0]);
  assign trigger_sof = in_sof | (sof_pending & ~flush);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      odd         <= 1'b0;
      sof_pending <= 1'b0;
    end else if (in_valid) begin
      odd         <= ~parity;
      sof_pending <= trigger_sof & ~to_pairs;
    end else if (flush) begin
      odd         <= 1'b0;
      sof_pending <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Delay lines
  // ---------------------------------------------------------------------------
  // The pair line holds the samples of the output phase, newest first, and the
  // centre line the samples between them. A line only moves on its own phase,
  // so it stays still while the products of one output are read.
  logic                   pair_clk;
  logic                   centre_clk;
  logic signed [IN_W-1:0] pair_i   [STEPS];
  logic signed [IN_W-1:0] pair_q   [STEPS];
  logic signed [IN_W-1:0] centre_i [PAIRS];
  logic signed [IN_W-1:0] centre_q [PAIRS];
  logic [STEPS-1:0]       pair_full;
  logic [PAIRS-1:0]       centre_full;

  slss_clock_gate u_pair_gate (
    .clk         (clk),
    .enable      (to_pairs),
    .test_enable (scan_en),
    .gated_clk   (pair_clk)
  );

  slss_clock_gate u_centre_gate (
    .clk         (clk),
    .enable      (to_centre),
    .test_enable (scan_en),
    .gated_clk   (centre_clk)
  );

  always_ff @(posedge pair_clk) begin
    pair_i[0] <= in_i;
    pair_q[0] <= in_q;
    for (int e = 1; e < STEPS; e++) begin
      pair_i[e] <= pair_i[e-1];
      pair_q[e] <= pair_q[e-1];
    end
  end

  always_ff @(posedge centre_clk) begin
    centre_i[0] <= in_i;
    centre_q[0] <= in_q;
    for (int e = 1; e < PAIRS; e++) begin
      centre_i[e] <= centre_i[e-1];
      centre_q[e] <= centre_q[e-1];
    end
  end

  // Entries filled since the last flush, so that older contents count as zero
  logic [STEPS-1:0] pair_kept;
  logic [PAIRS-1:0] centre_kept;

  assign pair_kept   = flush ? '0 : pair_full;
  assign centre_kept = flush ? '0 : centre_full;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_full   <= '0;
      centre_full <= '0;
    end else begin
      pair_full   <= to_pairs ? {pair_kept[STEPS-2:0], 1'b1} : pair_kept;
      centre_full <= to_centre ? {centre_kept[PAIRS-2:0], 1'b1} : centre_kept;
    end
  end

  // ---------------------------------------------------------------------------
  // Step sequencer
  // ---------------------------------------------------------------------------
  // The pair number and channel for each step are counted in registers so
  // that the read multiplexers select straight from flops.
  logic                   active;
  logic                   step_sof;
  logic                   last_step;
  logic                   channel;
  logic [INDEX_W-1:0]     pair_index;
  logic [INDEX_W-1:0]     mirror_index;

  assign last_step = channel & (pair_index == INDEX_W'(PAIRS - 1));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active       <= 1'b0;
      step_sof     <= 1'b0;
      channel      <= 1'b0;
      pair_index   <= '0;
      mirror_index <= INDEX_W'(STEPS - 1);
    end else if (to_pairs) begin
      active       <= 1'b1;
      step_sof     <= trigger_sof;
      channel      <= 1'b0;
      pair_index   <= '0;
      mirror_index <= INDEX_W'(STEPS - 1);
    end else if (flush) begin
      active       <= 1'b0;
    end else if (active) begin
      active       <= ~last_step;
      channel      <= ~channel;
      if (channel) begin
        pair_index   <= pair_index + 1'b1;
        mirror_index <= mirror_index - 1'b1;
      end
    end
  end

  // Centre products with the rounding constant start both accumulators. They
  // are taken two cycles after the trigger, the last edge before the centre
  // line can move, so that they are still held when the first Q product of
  // this output arrives.
  logic [1:0]              trigger_delay;
  logic signed [ACC_W-1:0] centre_term_i;
  logic signed [ACC_W-1:0] centre_term_q;
  logic signed [IN_W-1:0]  centre_sample_i;
  logic signed [IN_W-1:0]  centre_sample_q;

  assign centre_sample_i = centre_full[PAIRS-1] ? centre_i[PAIRS-1] : '0;
  assign centre_sample_q = centre_full[PAIRS-1] ? centre_q[PAIRS-1] : '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trigger_delay <= '0;
    end else begin
      trigger_delay <= {trigger_delay[0], to_pairs};
    end
  end

  always_ff @(posedge clk) begin
    if (trigger_delay[1]) begin
      centre_term_i <= ACC_W'(centre_sample_i) * CENTRE_COEF + ROUNDING;
      centre_term_q <= ACC_W'(centre_sample_q) * CENTRE_COEF + ROUNDING;
    end
  end

  // ---------------------------------------------------------------------------
  // Pair read
  // ---------------------------------------------------------------------------
  logic signed [IN_W-1:0]   near_sample;
  logic signed [IN_W-1:0]   far_sample;
  logic signed [COEF_W-1:0] step_coef;

  always_comb begin
    near_sample = channel ? pair_q[pair_index] : pair_i[pair_index];
    far_sample  = channel ? pair_q[mirror_index] : pair_i[mirror_index];
    if (!pair_full[pair_index]) begin
      near_sample = '0;
    end
    if (!pair_full[mirror_index]) begin
      far_sample = '0;
    end
  end

  always_comb begin
    step_coef = '0;
    for (int j = 0; j < PAIRS; j++) begin
      if (pair_index == INDEX_W'(j)) begin
        step_coef = COEF_W'(coefficient(2*j));
      end
    end
  end

  logic                     read_valid;
  logic                     read_channel;
  logic                     read_first;
  logic                     read_last;
  logic                     read_sof;
  logic signed [IN_W-1:0]   read_near;
  logic signed [IN_W-1:0]   read_far;
  logic signed [COEF_W-1:0] read_coef;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= active & ~flush;
    end
  end

  always_ff @(posedge clk) begin
    if (active) begin
      read_channel <= channel;
      read_first   <= pair_index == '0;
      read_last    <= last_step;
      read_sof     <= step_sof;
      read_near    <= near_sample;
      read_far     <= far_sample;
      read_coef    <= step_coef;
    end
  end

  // ---------------------------------------------------------------------------
  // Pre-add
  // ---------------------------------------------------------------------------
  logic                     sum_valid;
  logic                     sum_channel;
  logic                     sum_first;
  logic                     sum_last;
  logic                     sum_sof;
  logic signed [SUM_W-1:0]  pair_sum;
  logic signed [COEF_W-1:0] sum_coef;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= read_valid & ~flush;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      sum_channel <= read_channel;
      sum_first   <= read_first;
      sum_last    <= read_last;
      sum_sof     <= read_sof;
      pair_sum    <= SUM_W'(read_near) + SUM_W'(read_far);
      sum_coef    <= read_coef;
    end
  end

  // ---------------------------------------------------------------------------
  // Multiply
  // ---------------------------------------------------------------------------
  // The coefficient is split at bit 7 into two narrower products, which are
  // added in the next cycle, to keep each cycle within its adder depth.
  localparam int LOW_W  = 7;
  localparam int HIGH_W = COEF_W - LOW_W;
  localparam int PROD_W = SUM_W + COEF_W;

  logic                            part_valid;
  logic                            part_channel;
  logic                            part_first;
  logic                            part_last;
  logic                            part_sof;
  logic signed [SUM_W+LOW_W:0]     part_low;
  logic signed [SUM_W+HIGH_W-1:0]  part_high;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      part_valid <= 1'b0;
    end else begin
      part_valid <= sum_valid & ~flush;
    end
  end

  always_ff @(posedge clk) begin
    if (sum_valid) begin
      part_channel <= sum_channel;
      part_first   <= sum_first;
      part_last    <= sum_last;
      part_sof     <= sum_sof;
      part_low     <= pair_sum * $signed({1'b0, sum_coef[LOW_W-1:0]});
      part_high    <= pair_sum * $signed(sum_coef[COEF_W-1:LOW_W]);
    end
  end

  logic                     product_valid;
  logic                     product_channel;
  logic                     product_first;
  logic                     product_last;
  logic                     product_sof;
  logic signed [PROD_W-1:0] product;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= part_valid & ~flush;
    end
  end

  always_ff @(posedge clk) begin
    if (part_valid) begin
      product_channel <= part_channel;
      product_first   <= part_first;
      product_last    <= part_last;
      product_sof     <= part_sof;
      product         <= PROD_W'(part_low) + (PROD_W'(part_high) <<< LOW_W);
    end
  end

  // ---------------------------------------------------------------------------
  // Accumulate
  // ---------------------------------------------------------------------------
  logic signed [ACC_W-1:0] acc_i;
  logic signed [ACC_W-1:0] acc_q;
  logic signed [ACC_W-1:0] acc_base;
  logic signed [ACC_W-1:0] acc_sum;
  logic                    finish;
  logic                    finish_sof;

  always_comb begin
    if (product_channel) begin
      acc_base = product_first ? centre_term_q : acc_q;
    end else begin
      acc_base = product_first ? centre_term_i : acc_i;
    end
  end

  assign acc_sum = acc_base + ACC_W'(product);

  always_ff @(posedge clk) begin
    if (product_valid && !product_channel) begin
      acc_i <= acc_sum;
    end
    if (product_valid && product_channel) begin
      acc_q <= acc_sum;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      finish     <= 1'b0;
      finish_sof <= 1'b0;
    end else begin
      finish     <= product_valid & product_last & ~flush;
      finish_sof <= product_sof;
    end
  end

  // ---------------------------------------------------------------------------
  // Round and saturate
  // ---------------------------------------------------------------------------
  function automatic logic signed [15:0] saturate(logic signed [ACC_W-1:0] value);
    logic signed [ACC_W-SHIFT-1:0] scaled;
    scaled = (ACC_W-SHIFT)'(value >>> SHIFT);
    if (scaled > 32767) begin
      return 16'sh7FFF;
    end else if (scaled < -32768) begin
      return 16'sh8000;
    end
    return scaled[15:0];
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_sof   <= 1'b0;
    end else begin
      out_valid <= finish & ~flush;
      out_sof   <= finish & finish_sof;
    end
  end

  always_ff @(posedge clk) begin
    if (finish) begin
      out_i <= saturate(acc_i);
      out_q <= saturate(acc_q);
    end
  end

endmodule
