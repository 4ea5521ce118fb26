// ============================================================================
// slss_sram_256x32.sv
// Dual-port 256 x 32 SRAM macro wrapper
// ============================================================================

module slss_sram_256x32 (
  input  logic        clk,

  input  logic        p0_enable,
  input  logic        p0_write,
  input  logic [7:0]  p0_address,
  input  logic [31:0] p0_write_data,
  output logic [31:0] p0_read_data,

  input  logic        p1_enable,
  input  logic [7:0]  p1_address,
  output logic [31:0] p1_read_data
);

  // Read data follows the falling edge, so it must be registered at the next rising edge
  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
    .clk0   (clk),
    .csb0   (~p0_enable),
    .web0   (~p0_write),
    .wmask0 (4'b1111),
    .addr0  (p0_address),
    .din0   (p0_write_data),
    .dout0  (p0_read_data),
    .clk1   (clk),
    .csb1   (~p1_enable),
    .addr1  (p1_address),
    .dout1  (p1_read_data)
  );

endmodule
