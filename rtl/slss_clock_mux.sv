// ============================================================================
// slss_clock_mux.sv
// Functional or test clock select
// ============================================================================

module slss_clock_mux (
  input  logic clk_functional,
  input  logic clk_test,
  input  logic test_mode,
  output logic clk_out
);

  sky130_fd_sc_hd__mux2_1 u_mux (
    .A0 (clk_functional),
    .A1 (clk_test),
    .S  (test_mode),
    .X  (clk_out)
  );

endmodule
