// Deliberately broken input for xprop_reset_sim.sh: cmd_ready comes from a flop that no reset reaches.
// ============================================================================
// bad_xprop_netlist.v
// Port shell with one unreset control output
// ============================================================================

module slss_top (core_clk, core_rst_n, rxclk_a, rxa_data, rxa_frame, rxa_rst_n, rxclk_b, rxb_data, rxb_frame,
    rxb_rst_n, cmd_data, cmd_valid, cmd_ready, sync_pps, sync_bs_frame, sync_bs_valid, rpt_data, rpt_valid,
    rpt_ready, cov_data, cov_valid, cov_ready, smp_data, smp_valid, smp_ready, smp_last, test_clk, test_mode,
    scan_en, scan_in, scan_out);
  input core_clk;
  input core_rst_n;
  input rxclk_a;
  input [11:0] rxa_data;
  input rxa_frame;
  input rxa_rst_n;
  input rxclk_b;
  input [11:0] rxb_data;
  input rxb_frame;
  input rxb_rst_n;
  input [31:0] cmd_data;
  input cmd_valid;
  output cmd_ready;
  input sync_pps;
  input sync_bs_frame;
  input sync_bs_valid;
  output [63:0] rpt_data;
  output rpt_valid;
  input rpt_ready;
  input [15:0] cov_data;
  input cov_valid;
  output cov_ready;
  output [31:0] smp_data;
  output smp_valid;
  input smp_ready;
  output smp_last;
  input test_clk;
  input test_mode;
  input scan_en;
  input [7:0] scan_in;
  output [7:0] scan_out;
  wire tie_lo;
  wire ready_next;

  sky130_fd_sc_hd__conb_1 u_tie (.HI(), .LO(tie_lo));
  sky130_fd_sc_hd__dfrtp_1 u_rpt_valid (.CLK(core_clk), .D(rpt_ready), .RESET_B(core_rst_n), .Q(rpt_valid));
  sky130_fd_sc_hd__dfrtp_1 u_cov_ready (.CLK(core_clk), .D(cov_valid), .RESET_B(core_rst_n), .Q(cov_ready));
  sky130_fd_sc_hd__dfrtp_1 u_smp_valid (.CLK(core_clk), .D(tie_lo), .RESET_B(core_rst_n), .Q(smp_valid));
  sky130_fd_sc_hd__dfrtp_1 u_smp_last (.CLK(core_clk), .D(tie_lo), .RESET_B(core_rst_n), .Q(smp_last));
  sky130_fd_sc_hd__xor2_1 u_ready_toggle (.A(cmd_ready), .B(cmd_valid), .X(ready_next));
  sky130_fd_sc_hd__dfxtp_1 u_cmd_ready (.CLK(core_clk), .D(ready_next), .Q(cmd_ready));
  assign rpt_data = {64{tie_lo}};
  assign smp_data = {32{tie_lo}};
  assign scan_out = {8{tie_lo}};
endmodule
