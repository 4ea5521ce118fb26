// ============================================================================
// slss_rx_capture.sv
// DDR capture and I/Q pairing of one receive port
// ============================================================================

module slss_rx_capture (
  input  logic        clk,
  input  logic [11:0] rx_data,
  input  logic        rx_frame,
  output logic [25:0] pair_data
);

  logic        clk_inverted;
  logic [11:0] capture_i;
  logic        capture_sof;
  logic [11:0] capture_q;
  logic        capture_valid;

  // The falling-edge lanes use rising-edge scan flops on this inverted branch.
  // A kit cell keeps synthesis from folding the inversion into falling-edge flops.
  sky130_fd_sc_hd__clkinv_2 u_clock_inverter (
    .A (clk),
    .Y (clk_inverted)
  );

  // Rising edge: I and start of subframe
  always_ff @(posedge clk) begin
    capture_i   <= rx_data;
    capture_sof <= rx_frame;
  end

  // Falling edge: Q and sample valid
  always_ff @(posedge clk_inverted) begin
    capture_q     <= rx_data;
    capture_valid <= rx_frame;
  end

  // Pair for the next rising edge, zero when not valid
  assign pair_data = {capture_sof,
                      capture_valid,
                      capture_i & {12{capture_valid}},
                      capture_q & {12{capture_valid}}};

endmodule
