// ============================================================================
// slss_occasion_timer.sv
// Timebase copy and S-SSB occasion start detection
// ============================================================================

module slss_occasion_timer (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [15:0] occasion_period,
  input  logic [15:0] occasion_offset,

  input  logic        tb_tick,
  input  logic [15:0] tb_subframe,
  input  logic [11:0] tb_index,

  output logic [27:0] timebase,
  output logic        occasion_start,
  output logic [15:0] occasion_subframe
);

  // ---------------------------------------------------------------------------
  // Newest sample position
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      timebase <= '0;
    end else if (tb_tick) begin
      timebase <= {tb_subframe, tb_index};
    end
  end

  // ---------------------------------------------------------------------------
  // Subframe and offset modulo the period
  // ---------------------------------------------------------------------------
  // One restoring divider takes the subframe, then the offset, one bit a cycle.
  // A period of 0 leaves both values unreduced, which acts as a period of 65,536.
  logic        busy;
  logic        second_pass;
  logic        compare;
  logic [3:0]  bit_count;
  logic [15:0] dividend;
  logic [16:0] remainder;
  logic [16:0] trial;
  logic [15:0] subframe_remainder;
  logic [16:0] shifted;

  assign shifted = {remainder[15:0], dividend[15]};
  assign trial   = shifted - {1'b0, occasion_period};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy           <= 1'b0;
      second_pass    <= 1'b0;
      compare        <= 1'b0;
      bit_count      <= '0;
      occasion_start <= 1'b0;
    end else begin
      compare        <= 1'b0;
      occasion_start <= compare && subframe_remainder == remainder[15:0];
      if (tb_tick && tb_index == 12'd0 && !busy) begin
        busy        <= 1'b1;
        second_pass <= 1'b0;
        bit_count   <= '0;
      end else if (busy) begin
        bit_count <= bit_count + 4'd1;
        if (bit_count == 4'd15) begin
          second_pass <= !second_pass;
          if (second_pass) begin
            busy    <= 1'b0;
            compare <= 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (tb_tick && tb_index == 12'd0 && !busy) begin
      dividend          <= tb_subframe;
      remainder         <= '0;
      occasion_subframe <= tb_subframe;
    end else if (busy) begin
      if (bit_count == 4'd15 && !second_pass) begin
        subframe_remainder <= trial[16] ? shifted[15:0] : trial[15:0];
        dividend           <= occasion_offset;
        remainder          <= '0;
      end else begin
        dividend  <= {dividend[14:0], 1'b0};
        remainder <= trial[16] ? shifted : trial;
      end
    end
  end

endmodule
