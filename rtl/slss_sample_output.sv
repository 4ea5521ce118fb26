// ============================================================================
// slss_sample_output.sv
// Frequency-corrected S-SSB sample stream from the ring
// ============================================================================

module slss_sample_output
  import slss_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  config_t           cfg,

  input  logic              sss_arm_valid,
  input  logic [15:0]       sss_arm_freq_re,
  input  logic [15:0]       sss_arm_freq_im,
  input  logic [1:0]        sss_arm_present,
  input  logic              sss_busy,
  input  logic              sss_done,
  input  logic [LAG_W-1:0]  sss_lag,

  output logic              output_read_active,
  output logic              output_read_request,
  output logic [LAG_W-1:0]  output_read_lag,
  output logic              output_read_antenna,
  input  logic              output_read_grant,
  input  logic              output_read_overrun,
  input  logic              output_read_valid,
  input  logic [31:0]       output_read_data,

  output logic [31:0]       smp_data,
  output logic              smp_valid,
  input  logic              smp_ready,
  output logic              smp_last,

  output logic              smp_overrun,
  output logic              smp_busy,
  output logic              smp_skipped
);

  // ---------------------------------------------------------------------------
  // Widths
  // ---------------------------------------------------------------------------
  // Phase is in turns x 2^28; the step is the S-PSS phase step over 137
  localparam int VECTOR_W    = 18;
  localparam int ITERATIONS  = 14;
  localparam int STEP_W      = 22;
  localparam int PHASE_W     = 28;
  localparam int TRIG_W      = 8;
  localparam int PRODUCT_W   = SAMPLE_W + TRIG_W;
  localparam int BOOTH_ROWS  = TRIG_W / 2;
  localparam int SUM_W       = PRODUCT_W + 1;
  localparam int TRIG_SHIFT  = 7;
  localparam int WORDS       = 2 * SSB_SAMPLES;
  localparam int FIFO_DEPTH  = 3;

  // round(2^28 / 137 / 2), the step for a phase of half a turn
  localparam logic signed [STEP_W-1:0] HALF_TURN_STEP = 22'sd979691;

  // ---------------------------------------------------------------------------
  // Tables
  // ---------------------------------------------------------------------------
  // round(2^28 / 137 * atan(2^-i) / (2 * pi))
  function automatic logic [STEP_W-1:0] arctangent_step(input logic [3:0] i);
    case (i)
      4'd0:    return 22'd244923;
      4'd1:    return 22'd144586;
      4'd2:    return 22'd76395;
      4'd3:    return 22'd38780;
      4'd4:    return 22'd19465;
      4'd5:    return 22'd9742;
      4'd6:    return 22'd4872;
      4'd7:    return 22'd2436;
      4'd8:    return 22'd1218;
      4'd9:    return 22'd609;
      4'd10:   return 22'd305;
      4'd11:   return 22'd152;
      4'd12:   return 22'd76;
      default: return 22'd38;
    endcase
  endfunction

  // round(127 * cos(2 * pi * r / 256)) for r = 0 to 64
  function automatic logic [6:0] cosine_quarter(input logic [6:0] r);
    case (r)
      7'd0:    return 7'd127;
      7'd1:    return 7'd127;
      7'd2:    return 7'd127;
      7'd3:    return 7'd127;
      7'd4:    return 7'd126;
      7'd5:    return 7'd126;
      7'd6:    return 7'd126;
      7'd7:    return 7'd125;
      7'd8:    return 7'd125;
      7'd9:    return 7'd124;
      7'd10:   return 7'd123;
      7'd11:   return 7'd122;
      7'd12:   return 7'd122;
      7'd13:   return 7'd121;
      7'd14:   return 7'd120;
      7'd15:   return 7'd118;
      7'd16:   return 7'd117;
      7'd17:   return 7'd116;
      7'd18:   return 7'd115;
      7'd19:   return 7'd113;
      7'd20:   return 7'd112;
      7'd21:   return 7'd111;
      7'd22:   return 7'd109;
      7'd23:   return 7'd107;
      7'd24:   return 7'd106;
      7'd25:   return 7'd104;
      7'd26:   return 7'd102;
      7'd27:   return 7'd100;
      7'd28:   return 7'd98;
      7'd29:   return 7'd96;
      7'd30:   return 7'd94;
      7'd31:   return 7'd92;
      7'd32:   return 7'd90;
      7'd33:   return 7'd88;
      7'd34:   return 7'd85;
      7'd35:   return 7'd83;
      7'd36:   return 7'd81;
      7'd37:   return 7'd78;
      7'd38:   return 7'd76;
      7'd39:   return 7'd73;
      7'd40:   return 7'd71;
      7'd41:   return 7'd68;
      7'd42:   return 7'd65;
      7'd43:   return 7'd63;
      7'd44:   return 7'd60;
      7'd45:   return 7'd57;
      7'd46:   return 7'd54;
      7'd47:   return 7'd51;
      7'd48:   return 7'd49;
      7'd49:   return 7'd46;
      7'd50:   return 7'd43;
      7'd51:   return 7'd40;
      7'd52:   return 7'd37;
      7'd53:   return 7'd34;
      7'd54:   return 7'd31;
      7'd55:   return 7'd28;
      7'd56:   return 7'd25;
      7'd57:   return 7'd22;
      7'd58:   return 7'd19;
      7'd59:   return 7'd16;
      7'd60:   return 7'd12;
      7'd61:   return 7'd9;
      7'd62:   return 7'd6;
      7'd63:   return 7'd3;
      default: return 7'd0;
    endcase
  endfunction

  function automatic logic signed [TRIG_W-1:0] cosine(input logic [7:0] phase);
    logic [6:0] r;
    logic [6:0] magnitude;
    r         = phase[6] ? 7'd64 - {1'b0, phase[5:0]} : {1'b0, phase[5:0]};
    magnitude = cosine_quarter(r);
    return (phase[7] ^ phase[6]) ? -$signed({1'b0, magnitude}) : $signed({1'b0, magnitude});
  endfunction

  // Radix-4 Booth selects of a digit, {negate, double, single}
  function automatic logic [2:0] booth_select(input logic [2:0] digit);
    case (digit)
      3'b001, 3'b010: return 3'b001;
      3'b011:         return 3'b010;
      3'b100:         return 3'b110;
      3'b101, 3'b110: return 3'b101;
      default:        return 3'b000;
    endcase
  endfunction

  // Radix-4 Booth product of a sample and the selects of its digits
  // A negative row is inverted and its one added at the row's weight, which
  // keeps a carry chain out of each row.
  function automatic logic [PRODUCT_W-1:0] booth_product(input logic signed [SAMPLE_W-1:0] sample,
                                                         input logic [BOOTH_ROWS-1:0][2:0] selects);
    logic [PRODUCT_W-1:0] partial;
    logic [PRODUCT_W-1:0] sum;
    sum = '0;
    for (int k = 0; k < BOOTH_ROWS; k++) begin
      partial = '0;
      if (selects[k][1]) begin
        partial = PRODUCT_W'(sample) << 1;
      end else if (selects[k][0]) begin
        partial = PRODUCT_W'(sample);
      end
      partial = partial ^ {PRODUCT_W{selects[k][2]}};
      sum     = sum + (partial << (2 * k)) + (PRODUCT_W'(selects[k][2]) << (2 * k));
    end
    return sum;
  endfunction

  // ===========================================================================
  // Phase step
  // ===========================================================================
  // CORDIC vectoring of the S-PSS phase product. The angle accumulator adds
  // arctangents already divided by 137, so it ends holding the step per
  // sample.
  logic                        arm_accept;
  logic                        cordic_running;
  logic                        cordic_add;
  logic [3:0]                  cordic_iteration;
  logic signed [VECTOR_W-1:0]  vector_x;
  logic signed [VECTOR_W-1:0]  vector_y;
  logic signed [STEP_W-1:0]    pending_step;
  logic [1:0]                  pending_present;
  logic signed [VECTOR_W-1:0]  arm_x;
  logic signed [VECTOR_W-1:0]  arm_y;
  logic signed [VECTOR_W-1:0]  shifted_x;
  logic signed [VECTOR_W-1:0]  shifted_y;
  logic                        below;
  logic signed [STEP_W-1:0]    arctangent;

  assign arm_accept = sss_arm_valid && !sss_busy;
  assign arm_x      = VECTOR_W'($signed(sss_arm_freq_re));
  assign arm_y      = VECTOR_W'($signed(sss_arm_freq_im));

  // An iteration takes two cycles: the shifted operands are registered
  // first, then added.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cordic_running   <= 1'b0;
      cordic_add       <= 1'b0;
      cordic_iteration <= '0;
    end else if (arm_accept) begin
      cordic_running   <= 1'b1;
      cordic_add       <= 1'b0;
      cordic_iteration <= '0;
    end else if (cordic_running) begin
      cordic_add <= !cordic_add;
      if (cordic_add) begin
        cordic_iteration <= cordic_iteration + 4'd1;
        if (cordic_iteration == 4'(ITERATIONS - 1)) begin
          cordic_running <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (cordic_running && !cordic_add) begin
      shifted_x  <= vector_x >>> cordic_iteration;
      shifted_y  <= vector_y >>> cordic_iteration;
      below      <= vector_y[VECTOR_W-1];
      arctangent <= arctangent_step(cordic_iteration);
    end
  end

  // A vector in the left half-plane is first turned by half a turn. Each
  // iteration turns the vector towards the x axis, with one adder per value.
  always_ff @(posedge clk) begin
    if (arm_accept) begin
      pending_present <= sss_arm_present;
      if (arm_x < 0) begin
        vector_x     <= -arm_x;
        vector_y     <= -arm_y;
        pending_step <= (arm_y < 0) ? -HALF_TURN_STEP : HALF_TURN_STEP;
      end else begin
        vector_x     <= arm_x;
        vector_y     <= arm_y;
        pending_step <= '0;
      end
    end else if (cordic_running && cordic_add) begin
      vector_x     <= vector_x + (below ? ~shifted_y : shifted_y) + VECTOR_W'(below);
      vector_y     <= vector_y + (below ? shifted_x : ~shifted_x) + VECTOR_W'(!below);
      pending_step <= pending_step + (below ? ~arctangent : arctangent) + STEP_W'(below);
    end
  end

  // ===========================================================================
  // Stream control
  // ===========================================================================
  // Word 2k is sample k of antenna A and word 2k + 1 the same sample of
  // antenna B, so both antennas are read before the writer passes them.
  logic                      start;
  logic                      reading;
  logic [11:0]               words_granted;
  logic                      read_in_flight;
  logic                      flight_antenna;
  logic                      flight_last;
  logic                      flight_zero;
  logic [1:0]                present;
  logic signed [STEP_W-1:0]  step;
  logic [PHASE_W-1:0]        phase;
  logic [1:0]                outstanding;
  logic [1:0]                fifo_count;
  logic                      abort_pending;
  logic                      abort_push;
  logic                      pop;
  logic                      push;
  logic [31:0]               push_data;
  logic                      push_last;
  logic                      pipeline_busy;

  assign start = sss_done && cfg.sample_enable && !smp_busy;
  assign pop   = smp_valid && smp_ready;

  assign output_read_active  = reading;
  assign output_read_request = reading && !read_in_flight && (outstanding < 2'(FIFO_DEPTH));

  // The zero word that closes an aborted stream waits for every word ahead of it
  assign abort_push = abort_pending && !read_in_flight && !pipeline_busy && !push && (outstanding < 2'(FIFO_DEPTH));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading             <= 1'b0;
      words_granted       <= '0;
      output_read_lag     <= '0;
      output_read_antenna <= 1'b0;
      read_in_flight      <= 1'b0;
      flight_antenna      <= 1'b0;
      flight_last         <= 1'b0;
      flight_zero         <= 1'b0;
      present             <= '0;
      step                <= '0;
      abort_pending       <= 1'b0;
      smp_busy            <= 1'b0;
      smp_overrun         <= 1'b0;
      smp_skipped         <= 1'b0;
    end else begin
      smp_overrun <= reading && output_read_overrun;
      smp_skipped <= sss_done && cfg.sample_enable && smp_busy;

      if (start) begin
        reading             <= 1'b1;
        smp_busy            <= 1'b1;
        words_granted       <= '0;
        output_read_lag     <= sss_lag - LAG_W'(SSB_LEAD);
        output_read_antenna <= 1'b0;
        present             <= pending_present;
        step                <= pending_step;
      end else if (reading && output_read_overrun) begin
        reading       <= 1'b0;
        abort_pending <= 1'b1;
      end else if (output_read_grant) begin
        words_granted       <= words_granted + 12'd1;
        output_read_antenna <= !output_read_antenna;
        if (output_read_antenna) begin
          output_read_lag <= output_read_lag + LAG_W'(1);
        end
        if (words_granted == 12'(WORDS - 1)) begin
          reading <= 1'b0;
        end
      end

      if (output_read_grant) begin
        read_in_flight <= 1'b1;
        flight_antenna <= output_read_antenna;
        flight_last    <= (words_granted == 12'(WORDS - 1));
        flight_zero    <= !present[output_read_antenna];
      end else if (output_read_valid) begin
        read_in_flight <= 1'b0;
      end

      if (abort_push) begin
        abort_pending <= 1'b0;
      end

      if (pop && smp_last) begin
        smp_busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      outstanding <= '0;
    end else begin
      outstanding <= outstanding + 2'(output_read_grant || abort_push) - 2'(pop);
    end
  end

  // ===========================================================================
  // Rotation
  // ===========================================================================
  // Each word takes four products through one multiplier, starting the cycle
  // after its data arrives: I cos, Q sin, Q cos, -I sin. The ring holds the
  // data until the next read, which is granted no earlier than that cycle.
  logic signed [TRIG_W-1:0] cosine_value;
  logic signed [TRIG_W-1:0] sine_value;
  logic [7:0]               trig_index;
  logic                     cosine_load;
  logic                     sine_load;
  logic [7:0]               table_index;
  logic signed [TRIG_W-1:0] table_value;

  assign cosine_load = output_read_valid && read_in_flight && !flight_antenna;
  assign table_index = sine_load ? trig_index - 8'd64 : phase[PHASE_W-1 -: 8];
  assign table_value = cosine(table_index);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
    end else if (start) begin
      phase <= '0;
    end else if (cosine_load) begin
      phase <= phase + PHASE_W'(step);
    end
  end

  // One table serves both: the cosine loads as the data arrives and the sine
  // a cycle later, just before its first product.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sine_load <= 1'b0;
    end else begin
      sine_load <= cosine_load;
    end
  end

  always_ff @(posedge clk) begin
    if (cosine_load) begin
      trig_index   <= phase[PHASE_W-1 -: 8];
      cosine_value <= table_value;
    end
    if (sine_load) begin
      sine_value <= table_value;
    end
  end

  // ---------------------------------------------------------------------------
  // Product sequence
  // ---------------------------------------------------------------------------
  logic                     rotate_active;
  logic [1:0]               rotate_term;
  logic                     rotate_last;
  logic                     rotate_zero;
  logic signed [SAMPLE_W-1:0] operand_sample;
  logic signed [TRIG_W-1:0]   trig_selected;
  logic [BOOTH_ROWS-1:0][2:0] operand_selects;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rotate_active <= 1'b0;
      rotate_term   <= '0;
      rotate_last   <= 1'b0;
      rotate_zero   <= 1'b0;
    end else if (output_read_valid && read_in_flight) begin
      rotate_active <= 1'b1;
      rotate_term   <= '0;
      rotate_last   <= flight_last;
      rotate_zero   <= flight_zero;
    end else if (rotate_active) begin
      rotate_term <= rotate_term + 2'd1;
      if (rotate_term == 2'd3) begin
        rotate_active <= 1'b0;
      end
    end
  end

  always_comb begin
    case (rotate_term)
      2'd0:    trig_selected = cosine_value;
      2'd1:    trig_selected = sine_value;
      2'd2:    trig_selected = cosine_value;
      default: trig_selected = -sine_value;
    endcase
  end

  // The trigonometric operand is registered as its Booth selects
  always_ff @(posedge clk) begin
    operand_sample <= (rotate_term == 2'd0 || rotate_term == 2'd3) ? output_read_data[31:16] : output_read_data[15:0];
    for (int k = 0; k < BOOTH_ROWS; k++) begin
      operand_selects[k] <= booth_select({trig_selected[2 * k + 1], trig_selected[2 * k],
                                          (k == 0) ? 1'b0 : trig_selected[2 * k - 1]});
    end
  end

  // ---------------------------------------------------------------------------
  // Multiplier pipeline
  // ---------------------------------------------------------------------------
  logic signed [PRODUCT_W-1:0]  product;
  logic signed [SUM_W-1:0]      rotated_sum;
  logic signed [SAMPLE_W-1:0]   rotated_real;
  logic signed [SAMPLE_W-1:0]   rounded;
  logic signed [SAMPLE_W-1:0]   rounded_held;
  logic signed [SUM_W-1:0]      rounding_sum;
  logic [3:0]                   stage_valid;
  logic [3:0]                   stage_odd;
  logic [3:0]                   stage_imag;
  logic [3:0]                   stage_last;
  logic [3:0]                   stage_zero;

  assign pipeline_busy = rotate_active || (|stage_valid) || (output_read_valid && read_in_flight);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
      stage_odd   <= '0;
      stage_imag  <= '0;
      stage_last  <= '0;
      stage_zero  <= '0;
    end else begin
      stage_valid <= {stage_valid[2:0], rotate_active};
      stage_odd   <= {stage_odd[2:0], rotate_term[0]};
      stage_imag  <= {stage_imag[2:0], rotate_term[1]};
      stage_last  <= {stage_last[2:0], rotate_last};
      stage_zero  <= {stage_zero[2:0], rotate_zero};
    end
  end

  assign rounding_sum = rotated_sum + SUM_W'(1 << (TRIG_SHIFT - 1));

  always_comb begin
    if ((rounding_sum >>> TRIG_SHIFT) > SUM_W'(32767)) begin
      rounded = 16'sh7FFF;
    end else if ((rounding_sum >>> TRIG_SHIFT) < -SUM_W'(32768)) begin
      rounded = 16'sh8000;
    end else begin
      rounded = rounding_sum[TRIG_SHIFT +: SAMPLE_W];
    end
  end

  always_ff @(posedge clk) begin
    product <= booth_product(operand_sample, operand_selects);
    if (stage_odd[1]) begin
      rotated_sum <= rotated_sum + product;
    end else begin
      rotated_sum <= SUM_W'(product);
    end
    rounded_held <= rounded;
    if (stage_valid[3] && stage_odd[3] && !stage_imag[3]) begin
      rotated_real <= rounded_held;
    end
  end

  // Stage 3 holds the rounded sum of a pair of products
  assign push      = stage_valid[3] && stage_odd[3] && stage_imag[3];
  assign push_data = stage_zero[3] ? 32'd0 : {rotated_real, rounded_held};
  assign push_last = stage_last[3];

  // ===========================================================================
  // Output queue
  // ===========================================================================
  // Entry 0 drives the port. The grant count never exceeds the depth, so a
  // push always finds room.
  logic [FIFO_DEPTH-1:0][31:0] queue_data;
  logic [FIFO_DEPTH-1:0]       queue_last;
  logic [FIFO_DEPTH-1:0][31:0] queue_data_next;
  logic [FIFO_DEPTH-1:0]       queue_last_next;
  logic [1:0]                  fifo_count_next;
  logic [31:0]                 entry_data;
  logic                        entry_last;
  logic                        entry_push;

  assign entry_push = push || abort_push;
  assign entry_data = abort_push ? 32'd0 : push_data;
  assign entry_last = abort_push ? 1'b1 : push_last;

  always_comb begin
    queue_data_next = queue_data;
    queue_last_next = queue_last;
    fifo_count_next = fifo_count;
    if (pop) begin
      for (int entry = 0; entry < FIFO_DEPTH - 1; entry++) begin
        queue_data_next[entry] = queue_data[entry + 1];
        queue_last_next[entry] = queue_last[entry + 1];
      end
      fifo_count_next = fifo_count - 2'd1;
    end
    if (entry_push) begin
      queue_data_next[fifo_count_next] = entry_data;
      queue_last_next[fifo_count_next] = entry_last;
      fifo_count_next                  = fifo_count_next + 2'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_data <= '0;
      queue_last <= '0;
      fifo_count <= '0;
      smp_valid  <= 1'b0;
    end else begin
      queue_data <= queue_data_next;
      queue_last <= queue_last_next;
      fifo_count <= fifo_count_next;
      smp_valid  <= (fifo_count_next != 2'd0);
    end
  end

  assign smp_data = queue_data[0];
  assign smp_last = queue_last[0];

endmodule
