// Deliberately broken input for scan_shift_sim.py: spare_00_00_dff stands on chain 1.
// ============================================================================
// bad_spare_chain_netlist.v
// Spare flop stitched into a chain
// ============================================================================

module slss_top (core_rst_n, rxa_rst_n, rxb_rst_n, test_clk, test_mode, scan_en, scan_in, scan_out, cmd_ready);
  input core_rst_n;
  input rxa_rst_n;
  input rxb_rst_n;
  input test_clk;
  input test_mode;
  input scan_en;
  input [1:0] scan_in;
  output [1:0] scan_out;
  output cmd_ready;
  wire tie_lo;
  wire tie_hi;
  wire spare_00_00_lo;
  wire spare_q;
  wire \c0/q[0] ;
  wire \c0/q[1] ;
  wire \c1/q[0] ;
  wire \c1/q[1] ;
  sky130_fd_sc_hd__conb_1 u_tie (.HI(tie_hi), .LO(tie_lo));
  sky130_fd_sc_hd__sdfrtp_1 \c0/q[0]$_DFF_PN0_  (.CLK(test_clk), .D(tie_lo), .RESET_B(core_rst_n), .SCD(scan_in[0]), .SCE(scan_en), .Q(\c0/q[0] ));
  sky130_fd_sc_hd__sdfrtp_1 \c0/q[1]$_DFF_PN0_  (.CLK(test_clk), .D(\c0/q[0] ), .RESET_B(core_rst_n), .SCD(\c0/q[0] ), .SCE(scan_en), .Q(\c0/q[1] ));
  assign scan_out[0] = \c0/q[1] ;
  sky130_fd_sc_hd__sdfrtp_1 \c1/q[0]$_DFF_PN0_  (.CLK(test_clk), .D(tie_lo), .RESET_B(core_rst_n), .SCD(scan_in[1]), .SCE(scan_en), .Q(\c1/q[0] ));
  sky130_fd_sc_hd__sdfrtp_1 \c1/q[1]$_DFF_PN0_  (.CLK(test_clk), .D(\c1/q[0] ), .RESET_B(core_rst_n), .SCD(spare_q), .SCE(scan_en), .Q(\c1/q[1] ));
  assign scan_out[1] = \c1/q[1] ;
  sky130_fd_sc_hd__conb_1 spare_00_00_tie (.HI(), .LO(spare_00_00_lo));
  sky130_fd_sc_hd__nand2_1 spare_00_00_nand2 (.A(spare_00_00_lo), .B(spare_00_00_lo), .Y());
  sky130_fd_sc_hd__sdfrtp_1 spare_00_00_dff (.CLK(spare_00_00_lo), .D(spare_00_00_lo), .RESET_B(spare_00_00_lo), .SCD(\c1/q[0] ), .SCE(spare_00_00_lo), .Q(spare_q));
  assign cmd_ready = tie_lo;
endmodule
