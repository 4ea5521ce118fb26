// ============================================================================
// slss_capture_result.sv
// Peer capture result compaction and write queue
// ============================================================================

module slss_capture_result (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        cap_res_valid,
  input  logic [5:0]  cap_res_peer,
  input  logic [15:0] cap_res_early,
  input  logic [15:0] cap_res_prompt,
  input  logic [15:0] cap_res_late,
  input  logic [15:0] cap_res_freq_re,
  input  logic [15:0] cap_res_freq_im,

  input  logic        lock_job_valid,
  input  logic [5:0]  lock_job_entry,
  input  logic        lock_copy_valid,
  input  logic [5:0]  lock_copy_entry,

  output logic        write_request,
  output logic [5:0]  write_entry,
  output logic [31:0] write_data
);

  localparam int SLOTS = 2;

  // ---------------------------------------------------------------------------
  // Normalization
  // ---------------------------------------------------------------------------
  function automatic logic [3:0] leading_one(input logic [15:0] value);
    leading_one = '0;
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      if (value[bit_index]) begin
        leading_one = 4'(bit_index);
      end
    end
  endfunction

  logic [15:0] power_or;
  logic [3:0]  power_top;
  logic [3:0]  power_shift;
  logic [15:0] early_shifted;
  logic [15:0] prompt_shifted;
  logic [15:0] late_shifted;
  logic [3:0]  prompt_exponent;
  logic [15:0] prompt_aligned;
  logic [15:0] phase_magnitude;
  logic [3:0]  phase_top;
  logic [3:0]  phase_shift;
  logic [15:0] real_shifted;
  logic [15:0] imaginary_shifted;

  always_comb begin
    power_or        = cap_res_early | cap_res_prompt | cap_res_late;
    power_top       = leading_one(power_or);
    power_shift     = power_top > 4'd5 ? power_top - 4'd5 : 4'd0;
    early_shifted   = cap_res_early >> power_shift;
    prompt_shifted  = cap_res_prompt >> power_shift;
    late_shifted    = cap_res_late >> power_shift;

    prompt_exponent = leading_one(cap_res_prompt);
    prompt_aligned  = cap_res_prompt << (4'd15 - prompt_exponent);

    phase_magnitude   = (cap_res_freq_re ^ {16{cap_res_freq_re[15]}})
                        | (cap_res_freq_im ^ {16{cap_res_freq_im[15]}});
    phase_top         = leading_one(phase_magnitude);
    phase_shift       = phase_top > 4'd6 ? phase_top - 4'd6 : 4'd0;
    real_shifted      = 16'($signed(cap_res_freq_re) >>> phase_shift);
    imaginary_shifted = 16'($signed(cap_res_freq_im) >>> phase_shift);
  end

  logic       stage1_valid;
  logic [5:0] stage1_peer;
  logic [5:0] stage1_early;
  logic [5:0] stage1_prompt;
  logic [5:0] stage1_late;
  logic [8:0] stage1_power;
  logic [7:0] stage1_real;
  logic [7:0] stage1_imaginary;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= cap_res_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (cap_res_valid) begin
      stage1_peer      <= cap_res_peer;
      stage1_early     <= early_shifted[5:0];
      stage1_prompt    <= prompt_shifted[5:0];
      stage1_late      <= late_shifted[5:0];
      stage1_power     <= {prompt_exponent, prompt_aligned[14:10]};
      stage1_real      <= real_shifted[7:0];
      stage1_imaginary <= imaginary_shifted[7:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Early-late discriminator terms
  // ---------------------------------------------------------------------------
  logic       stage2_valid;
  logic [5:0] stage2_peer;
  logic [8:0] stage2_power;
  logic [7:0] stage2_real;
  logic [7:0] stage2_imaginary;
  logic [5:0] stage2_difference;
  logic [7:0] stage2_curvature;
  logic       stage2_late_side;
  logic       stage2_outside;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage2_valid <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
    end
  end

  // A neighbour above the prompt lag means the peak has moved by a whole lag
  always_ff @(posedge clk) begin
    if (stage1_valid) begin
      stage2_peer       <= stage1_peer;
      stage2_power      <= stage1_power;
      stage2_real       <= stage1_real;
      stage2_imaginary  <= stage1_imaginary;
      stage2_late_side  <= stage1_late > stage1_early;
      stage2_outside    <= stage1_early > stage1_prompt || stage1_late > stage1_prompt;
      stage2_difference <= stage1_late > stage1_early ? stage1_late - stage1_early
                                                      : stage1_early - stage1_late;
      stage2_curvature  <= {1'b0, stage1_prompt, 1'b0} - 8'(stage1_early) - 8'(stage1_late);
    end
  end

  // ---------------------------------------------------------------------------
  // Timing error in 1/16 lag
  // ---------------------------------------------------------------------------
  // Offset = 8 (L - E) / (2P - E - L), found by comparing against every multiple at once
  logic [10:0] scaled_difference;
  logic [10:0] multiple [1:8];
  logic [3:0]  magnitude;
  logic [5:0]  timing_error;

  always_comb begin
    scaled_difference = {2'b00, stage2_difference, 3'b000};
    for (int factor = 1; factor <= 8; factor++) begin
      multiple[factor] = 11'(stage2_curvature) * 11'(factor);
    end
    magnitude = '0;
    for (int factor = 1; factor <= 8; factor++) begin
      if (stage2_difference != 6'h00 && scaled_difference >= multiple[factor]) begin
        magnitude = 4'(factor);
      end
    end
    if (stage2_outside) begin
      timing_error = stage2_late_side ? 6'sd16 : -6'sd16;
    end else if (stage2_late_side) begin
      timing_error = {2'b00, magnitude};
    end else begin
      timing_error = -{2'b00, magnitude};
    end
  end

  // ---------------------------------------------------------------------------
  // Write slots
  // ---------------------------------------------------------------------------
  // A result for an entry that is locked waits in its slot while later results pass it
  logic        slot_valid [SLOTS];
  logic [5:0]  slot_entry [SLOTS];
  logic [31:0] slot_data  [SLOTS];
  logic [SLOTS-1:0] slot_ready;
  logic        issue_slot;
  logic        insert_slot;
  logic        insert_found;

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      slot_ready[slot] = slot_valid[slot]
                         && !(lock_job_valid && lock_job_entry == slot_entry[slot])
                         && !(lock_copy_valid && lock_copy_entry == slot_entry[slot]);
    end
    issue_slot = '0;
    for (int slot = SLOTS - 1; slot >= 0; slot--) begin
      if (slot_ready[slot]) begin
        issue_slot = 1'(slot);
      end
    end
    insert_slot  = '0;
    insert_found = 1'b0;
    for (int slot = SLOTS - 1; slot >= 0; slot--) begin
      if (!slot_valid[slot] || (slot_ready[slot] && 1'(slot) == issue_slot)) begin
        insert_slot  = 1'(slot);
        insert_found = 1'b1;
      end
    end
  end

  assign write_request = slot_ready != '0;
  assign write_entry   = slot_entry[issue_slot];
  assign write_data    = slot_data[issue_slot];

  // Results arriving with every slot held are lost and show up as missed peers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        slot_valid[slot] <= 1'b0;
      end
    end else begin
      if (write_request) begin
        slot_valid[issue_slot] <= 1'b0;
      end
      if (stage2_valid && insert_found) begin
        slot_valid[insert_slot] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stage2_valid && insert_found) begin
      slot_entry[insert_slot] <= stage2_peer;
      slot_data[insert_slot]  <= {1'b1, timing_error, stage2_power, stage2_real, stage2_imaginary};
    end
  end

endmodule
