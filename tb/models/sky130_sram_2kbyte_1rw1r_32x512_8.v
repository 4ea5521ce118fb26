// ============================================================================
// sky130_sram_2kbyte_1rw1r_32x512_8.v
// Simulation model of the 512 x 32 dual-port SRAM
// ============================================================================

module sky130_sram_2kbyte_1rw1r_32x512_8 (
`ifdef USE_POWER_PINS
  vccd1,
  vssd1,
`endif
  clk0,
  csb0,
  web0,
  wmask0,
  addr0,
  din0,
  dout0,
  clk1,
  csb1,
  addr1,
  dout1
);

`ifdef USE_POWER_PINS
  inout         vccd1;
  inout         vssd1;
`endif
  input         clk0;
  input         csb0;
  input         web0;
  input  [3:0]  wmask0;
  input  [8:0]  addr0;
  input  [31:0] din0;
  output [31:0] dout0;
  input         clk1;
  input         csb1;
  input  [8:0]  addr1;
  output [31:0] dout1;

  reg    [31:0] mem [0:511];

  reg           csb0_reg;
  reg           web0_reg;
  reg    [3:0]  wmask0_reg;
  reg    [8:0]  addr0_reg;
  reg    [31:0] din0_reg;
  reg    [31:0] dout0;

  reg           csb1_reg;
  reg    [8:0]  addr1_reg;
  reg    [31:0] dout1;

  // ---------------------------------------------------------------------------
  // Port 0, read and write
  // ---------------------------------------------------------------------------
  // Output is unknown from the rising edge until the falling edge, so a read
  // registered later than the next rising edge fails in simulation.
  always @(posedge clk0 or negedge clk0) begin
    if (clk0) begin
      csb0_reg   <= csb0;
      web0_reg   <= web0;
      wmask0_reg <= wmask0;
      addr0_reg  <= addr0;
      din0_reg   <= din0;
      dout0      <= 32'bx;
    end else begin
      if (!csb0_reg && !web0_reg) begin
        if (wmask0_reg[0])
          mem[addr0_reg][7:0] <= din0_reg[7:0];
        if (wmask0_reg[1])
          mem[addr0_reg][15:8] <= din0_reg[15:8];
        if (wmask0_reg[2])
          mem[addr0_reg][23:16] <= din0_reg[23:16];
        if (wmask0_reg[3])
          mem[addr0_reg][31:24] <= din0_reg[31:24];
      end
      if (!csb0_reg && web0_reg)
        dout0 <= mem[addr0_reg];
    end
  end

  // ---------------------------------------------------------------------------
  // Port 1, read only
  // ---------------------------------------------------------------------------
  // Reading the word that port 0 writes in the same cycle returns unknown data
  always @(posedge clk1 or negedge clk1) begin
    if (clk1) begin
      csb1_reg  <= csb1;
      addr1_reg <= addr1;
      dout1     <= 32'bx;
    end else if (!csb1_reg) begin
      if (!csb0_reg && !web0_reg && addr0_reg == addr1_reg)
        dout1 <= 32'bx;
      else
        dout1 <= mem[addr1_reg];
    end
  end

endmodule
