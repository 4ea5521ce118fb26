// ============================================================================
// slss_corr_lane.sv
// One correlator lane with carry-save row reduction
// ============================================================================

module slss_corr_lane
  import slss_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic                        clk,
  input  logic                        rst_n,

  input  logic                        row_valid,
  input  logic                        row_first,
  input  logic                        row_last,
  input  logic [1:0][8*ROW_TAPS-1:0]  row_samples,
  input  logic [7:0][2*ROW_TAPS-1:0]  row_taps,
  input  logic [3:0]                  hypothesis,

  output logic                        result_valid,
  output logic [LANE_RESULT_W-1:0]    result_i,
  output logic [LANE_RESULT_W-1:0]    result_q
);

  localparam int W   = LANE_RESULT_W;
  localparam int ROW = 8;

  // --------------------------------------------------------------------------
  // Reference offsets
  // --------------------------------------------------------------------------

  // Each product enters the tree as an unsigned 4-bit term biased by +8, and
  // a negated term leaves out its +1. Both corrections depend only on the
  // reference, so their sum over the lag preloads the accumulator.
  // real = sum xI rI + xQ rQ and imag = sum xQ rI - xI rQ, with r = +1 or -1.
  function automatic logic [2*W-1:0] reference_offset(input int reference);
    int negative_i;
    int negative_q;
    int offset_i;
    int offset_q;
    negative_i = 0;
    negative_q = 0;
    for (int n = 0; n < SPSS_LENGTH; n++) begin
      negative_i = negative_i + int'(slss_spss_table_pkg::SPSS_REF[reference][2*n+1]);
      negative_q = negative_q + int'(slss_spss_table_pkg::SPSS_REF[reference][2*n]);
    end
    offset_i = negative_i + negative_q - 8 * 2 * SPSS_LENGTH;
    offset_q = negative_i + SPSS_LENGTH - negative_q - 8 * 2 * SPSS_LENGTH;
    return {W'(offset_q), W'(offset_i)};
  endfunction

  function automatic logic [8*2*W-1:0] offset_table();
    logic [8*2*W-1:0] table_value;
    for (int r = 0; r < 8; r++) begin
      table_value[2*W*r +: 2*W] = reference_offset(r);
    end
    return table_value;
  endfunction

  localparam logic [8*2*W-1:0] OFFSETS = offset_table();

  // --------------------------------------------------------------------------
  // Hypothesis select
  // --------------------------------------------------------------------------

  logic [8*ROW_TAPS-1:0]  samples;
  logic [2*ROW_TAPS-1:0]  taps;
  logic [2*W-1:0]         offset;
  logic                   lane_valid;
  logic                   lane_first;
  logic                   lane_last;

  // Search lanes have a fixed hypothesis {seq, antenna, doppler} = LANE[3:0].
  // Tracking lanes register their selection, one cycle later than search lanes.
  if (LANE < SEARCH_LANES) begin : g_search
    localparam int ANTENNA   = (LANE >> 2) & 1;
    localparam int REFERENCE = ((LANE >> 3) & 1) * 4 + (LANE & 3);

    assign samples    = row_samples[ANTENNA];
    assign taps       = row_taps[REFERENCE];
    assign offset     = OFFSETS[2*W*REFERENCE +: 2*W];
    assign lane_valid = row_valid;
    assign lane_first = row_first;
    assign lane_last  = row_last;
  end else begin : g_track
    logic [2:0] reference;

    always_ff @(posedge clk) begin
      samples   <= row_samples[hypothesis[3]];
      taps      <= row_taps[hypothesis[2:0]];
      reference <= hypothesis[2:0];
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        lane_valid <= 1'b0;
        lane_first <= 1'b0;
        lane_last  <= 1'b0;
      end else begin
        lane_valid <= row_valid;
        lane_first <= row_first;
        lane_last  <= row_last;
      end
    end

    assign offset = OFFSETS[2*W*reference +: 2*W];
  end

  // --------------------------------------------------------------------------
  // Row reduction
  // --------------------------------------------------------------------------

  logic [2*ROW_TAPS-1:0][ROW-1:0] rows_i;
  logic [2*ROW_TAPS-1:0][ROW-1:0] rows_q;
  logic [ROW-1:0]                 tree_sum_i;
  logic [ROW-1:0]                 tree_carry_i;
  logic [ROW-1:0]                 tree_sum_q;
  logic [ROW-1:0]                 tree_carry_q;

  // Biased sign-weighted terms
  always_comb begin
    for (int j = 0; j < ROW_TAPS; j++) begin
      logic [3:0] x_i;
      logic [3:0] x_q;
      logic       negative_i;
      logic       negative_q;
      x_i        = samples[8*j+4 +: 4];
      x_q        = samples[8*j +: 4];
      negative_i = taps[2*j+1];
      negative_q = taps[2*j];
      rows_i[2*j]   = {4'd0, x_i ^ {~negative_i, {3{negative_i}}}};
      rows_i[2*j+1] = {4'd0, x_q ^ {~negative_q, {3{negative_q}}}};
      rows_q[2*j]   = {4'd0, x_q ^ {~negative_i, {3{negative_i}}}};
      rows_q[2*j+1] = {4'd0, x_i ^ {negative_q, {3{~negative_q}}}};
    end
  end

  slss_carry_save_tree #(.ROWS(2*ROW_TAPS), .WIDTH(ROW)) u_tree_i (
    .rows  (rows_i),
    .sum   (tree_sum_i),
    .carry (tree_carry_i)
  );

  slss_carry_save_tree #(.ROWS(2*ROW_TAPS), .WIDTH(ROW)) u_tree_q (
    .rows  (rows_q),
    .sum   (tree_sum_q),
    .carry (tree_carry_q)
  );

  logic [ROW-1:0] partial_sum_i;
  logic [ROW-1:0] partial_carry_i;
  logic [ROW-1:0] partial_sum_q;
  logic [ROW-1:0] partial_carry_q;
  logic           partial_first;
  logic           partial_last;

  // Carry-save stage
  always_ff @(posedge clk) begin
    partial_sum_i   <= tree_sum_i;
    partial_carry_i <= tree_carry_i;
    partial_sum_q   <= tree_sum_q;
    partial_carry_q <= tree_carry_q;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_first <= 1'b0;
      partial_last  <= 1'b0;
    end else begin
      partial_first <= lane_valid && lane_first;
      partial_last  <= lane_valid && lane_last;
    end
  end

  // --------------------------------------------------------------------------
  // Accumulator
  // --------------------------------------------------------------------------

  // The loop holds one 3:2 compressor and one adder. Between slots it adds
  // stale rows, which is harmless because the first row reloads it.
  logic [W-1:0] accumulator_i;
  logic [W-1:0] accumulator_q;
  logic [W-1:0] next_i;
  logic [W-1:0] next_q;

  always_comb begin
    logic [W-1:0] base_i;
    logic [W-1:0] base_q;
    logic [W-1:0] add_i;
    logic [W-1:0] add_q;
    logic [W-1:0] sum_i;
    logic [W-1:0] sum_q;
    logic [W-1:0] carry_i;
    logic [W-1:0] carry_q;

    base_i  = partial_first ? offset[W-1:0] : accumulator_i;
    base_q  = partial_first ? offset[2*W-1:W] : accumulator_q;
    add_i   = W'(partial_sum_i);
    add_q   = W'(partial_sum_q);
    sum_i   = base_i ^ add_i ^ W'(partial_carry_i);
    sum_q   = base_q ^ add_q ^ W'(partial_carry_q);
    carry_i = ((base_i & add_i) | (base_i & W'(partial_carry_i)) | (add_i & W'(partial_carry_i))) << 1;
    carry_q = ((base_q & add_q) | (base_q & W'(partial_carry_q)) | (add_q & W'(partial_carry_q))) << 1;
    next_i  = sum_i + carry_i;
    next_q  = sum_q + carry_q;
  end

  // Accumulate and hold the lag result
  always_ff @(posedge clk) begin
    accumulator_i <= next_i;
    accumulator_q <= next_q;
    if (partial_last) begin
      result_i <= next_i;
      result_q <= next_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= partial_last;
    end
  end

endmodule
