// ============================================================================
// slss_derotator.sv
// Coarse frequency correction of one antenna
// ============================================================================

module slss_derotator (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        flush,
  input  logic [23:0] derot_freq,

  input  logic        dec_valid,
  input  logic        dec_sof,
  input  logic [11:0] dec_index,
  input  logic [15:0] dec_i,
  input  logic [15:0] dec_q,

  output logic        rot_valid,
  output logic        rot_sof,
  output logic [11:0] rot_index,
  output logic [15:0] rot_i,
  output logic [15:0] rot_q
);

  // ---------------------------------------------------------------------------
  // Sine table
  // ---------------------------------------------------------------------------
  // A quarter wave of a 4,096-entry table, round(32767 sin(2 pi k / 4096)) for
  // k = 0 to 1,024. The entries are computed at elaboration by a Taylor series
  // in Q60 fixed point, which is far more precise than the rounding needs.
  localparam int TABLE_BITS   = 12;
  localparam int QUARTER      = 1 << (TABLE_BITS - 2);
  localparam int AMPLITUDE    = 32767;
  localparam logic signed [127:0] HALF_PI_Q60 = 128'sh1921FB54442D1847;

  function automatic logic [14:0] quarter_sine(int k);
    logic signed [127:0] angle;
    logic signed [127:0] square;
    logic signed [127:0] term;
    logic signed [127:0] total;
    angle  = HALF_PI_Q60 * k / 128'(QUARTER);
    square = (angle * angle) >>> 60;
    term   = angle;
    total  = angle;
    for (int n = 1; n < 14; n++) begin
      term  = -((term * square) >>> 60) / ((2 * n) * (2 * n + 1));
      total = total + term;
    end
    return 15'((AMPLITUDE * total + (128'sd1 <<< 59)) >>> 60);
  endfunction

  function automatic logic [15*(QUARTER+1)-1:0] sine_table();
    for (int k = 0; k <= QUARTER; k++) begin
      sine_table[15*k +: 15] = quarter_sine(k);
    end
  endfunction

  localparam logic [15*(QUARTER+1)-1:0] SINE_TABLE = sine_table();

  // ---------------------------------------------------------------------------
  // Sample and phase
  // ---------------------------------------------------------------------------
  // The step is taken at index 0, so a new frequency applies from the next
  // subframe and the phase is always index times step.
  logic                     busy;
  logic [3:0]               cycle;
  logic                     sample_sof;
  logic [11:0]              sample_index;
  logic signed [15:0]       sample_i;
  logic signed [15:0]       sample_q;
  logic [23:0]              step;
  logic [23:0]              phase;
  logic [TABLE_BITS-3:0]    offset;
  logic [1:0]               quadrant;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy  <= 1'b0;
      cycle <= '0;
      step  <= '0;
      phase <= '0;
    end else if (flush) begin
      busy  <= 1'b0;
      cycle <= '0;
    end else if (dec_valid) begin
      busy  <= 1'b1;
      cycle <= '0;
      if (dec_index == '0) begin
        step  <= derot_freq;
        phase <= '0;
      end else begin
        phase <= phase + step;
      end
    end else if (busy) begin
      busy  <= cycle != 4'd10;
      cycle <= cycle + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (dec_valid) begin
      sample_sof   <= dec_sof;
      sample_index <= dec_index;
      sample_i     <= dec_i;
      sample_q     <= dec_q;
    end
  end

  assign quadrant = phase[23:22];
  assign offset   = phase[21:24-TABLE_BITS];

  // ---------------------------------------------------------------------------
  // Table reads
  // ---------------------------------------------------------------------------
  // Cycle 1 reads the sine at the offset and cycle 2 at its complement.
  logic [TABLE_BITS-2:0] address;
  logic [14:0]           table_value;
  logic [14:0]           sine_offset;
  logic [14:0]           sine_complement;

  assign table_value = SINE_TABLE[15*address +: 15];

  // The reset keeps synthesis from moving this register behind the table,
  // which would put the address arithmetic and the table in one cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      address <= '0;
    end else if (busy && cycle == 4'd0) begin
      address <= {1'b0, offset};
    end else if (busy && cycle == 4'd1) begin
      address <= (TABLE_BITS-1)'(QUARTER) - offset;
    end
  end

  always_ff @(posedge clk) begin
    if (busy && cycle == 4'd1) begin
      sine_offset <= table_value;
    end
    if (busy && cycle == 4'd2) begin
      sine_complement <= table_value;
    end
  end

  // ---------------------------------------------------------------------------
  // Complex multiply
  // ---------------------------------------------------------------------------
  // Cycles 3 to 6 select i*cos, q*sin, q*cos and i*sin from the table
  // magnitudes, with the quadrant's sign applied to the sample.
  logic               sine_negative;
  logic               cosine_negative;
  logic               odd_quadrant;
  logic signed [16:0] multiplicand;
  logic [14:0]        multiplier;
  logic               operand_valid;
  logic               operand_first;
  logic               operand_channel;
  logic signed [23:0] part_low;
  logic signed [24:0] part_high;
  logic               part_valid;
  logic               part_first;
  logic               part_channel;
  logic signed [31:0] product;
  logic               product_valid;
  logic               product_first;
  logic               product_channel;

  assign sine_negative   = quadrant[1];
  assign cosine_negative = quadrant[1] ^ quadrant[0];
  assign odd_quadrant    = quadrant[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
      part_valid    <= 1'b0;
      product_valid <= 1'b0;
    end else begin
      operand_valid <= busy & ~flush & (cycle >= 4'd3) & (cycle <= 4'd6);
      part_valid    <= operand_valid & ~flush;
      product_valid <= part_valid & ~flush;
    end
  end

  // A negated sample needs 17 bits for -(-32768)
  always_ff @(posedge clk) begin
    operand_first   <= cycle[0];
    operand_channel <= cycle[1] ^ cycle[0];
    case (cycle[1:0])
      2'd3: begin
        multiplicand <= cosine_negative ? -17'(sample_i) : 17'(sample_i);
        multiplier   <= odd_quadrant ? sine_offset : sine_complement;
      end
      2'd0: begin
        multiplicand <= sine_negative ? -17'(sample_q) : 17'(sample_q);
        multiplier   <= odd_quadrant ? sine_complement : sine_offset;
      end
      2'd1: begin
        multiplicand <= cosine_negative ? -17'(sample_q) : 17'(sample_q);
        multiplier   <= odd_quadrant ? sine_offset : sine_complement;
      end
      default: begin
        multiplicand <= sine_negative ? 17'(sample_i) : -17'(sample_i);
        multiplier   <= odd_quadrant ? sine_complement : sine_offset;
      end
    endcase
  end

  // Two half-width products, added in the next cycle
  always_ff @(posedge clk) begin
    part_first      <= operand_first;
    part_channel    <= operand_channel;
    part_low        <= multiplicand * $signed({1'b0, multiplier[6:0]});
    part_high       <= multiplicand * $signed({1'b0, multiplier[14:7]});
    product_first   <= part_first;
    product_channel <= part_channel;
    product         <= 32'(part_low) + (32'(part_high) <<< 7);
  end

  localparam logic signed [32:0] ROUNDING = 33'sd1 <<< 14;

  logic signed [32:0] acc_i;
  logic signed [32:0] acc_q;
  logic signed [32:0] acc_base;
  logic signed [32:0] acc_sum;

  always_comb begin
    if (product_first) begin
      acc_base = ROUNDING;
    end else begin
      acc_base = product_channel ? acc_q : acc_i;
    end
  end

  assign acc_sum = acc_base + 33'(product);

  always_ff @(posedge clk) begin
    if (product_valid && !product_channel) begin
      acc_i <= acc_sum;
    end
    if (product_valid && product_channel) begin
      acc_q <= acc_sum;
    end
  end

  // ---------------------------------------------------------------------------
  // Round and saturate
  // ---------------------------------------------------------------------------
  function automatic logic [15:0] saturate(logic signed [32:0] value);
    logic signed [17:0] scaled;
    scaled = 18'(value >>> 15);
    if (scaled > 32767) begin
      return 16'h7FFF;
    end else if (scaled < -32768) begin
      return 16'h8000;
    end
    return scaled[15:0];
  endfunction

  logic finish;

  assign finish = busy & (cycle == 4'd10);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rot_valid <= 1'b0;
      rot_sof   <= 1'b0;
    end else begin
      rot_valid <= finish & ~flush;
      rot_sof   <= finish & sample_sof;
    end
  end

  always_ff @(posedge clk) begin
    if (finish) begin
      rot_index <= sample_index;
      rot_i     <= saturate(acc_i);
      rot_q     <= saturate(acc_q);
    end
  end

endmodule
