#!/usr/bin/env bash
# ============================================================================
# xprop_reset_sim.sh
# Four-state reset simulation of the synthesized netlist
# ============================================================================
set -euo pipefail

netlist=${1:-build/slss/synth/slss_synth.v}
out_dir=${2:-build/checks/xprop}
pdk_verilog=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
sram_models=$(dirname "$0")/../tb/models

fail() {
    echo "XPROP FAIL  $*"
    exit 1
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
for tool in iverilog vvp; do
    command -v $tool > /dev/null || fail "$tool not found"
done
for file in "$netlist" "$pdk_verilog/primitives.v" "$pdk_verilog/sky130_fd_sc_hd.v" \
            "$sram_models/sky130_sram_1kbyte_1rw1r_32x256_8.v" "$sram_models/sky130_sram_2kbyte_1rw1r_32x512_8.v"; do
    [ -f "$file" ] || fail "$file not found"
done
mkdir -p "$out_dir"

# ----------------------------------------------------------------------------
# Testbench
# ----------------------------------------------------------------------------
# Every input is held at a known value. The resets are asserted together
# from power-up, released one by one, and then asserted alone in turn.
# Control outputs are sampled at every falling edge of core_clk from the
# first release on.
cat > "$out_dir/xprop_reset_tb.sv" << 'EOF'
`timescale 1ns/1ps
module xprop_reset_tb;
  localparam real CORE_PERIOD = 13.0208;
  localparam real RX_PERIOD   = 32.552;
  localparam real TEST_PERIOD = 40.0;

  logic        core_clk = 1'b0;
  logic        rxclk_a = 1'b0;
  logic        rxclk_b = 1'b0;
  logic        test_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        rxa_rst_n = 1'b0;
  logic        rxb_rst_n = 1'b0;
  logic [11:0] rxa_data = '0;
  logic        rxa_frame = 1'b0;
  logic [11:0] rxb_data = '0;
  logic        rxb_frame = 1'b0;
  logic [31:0] cmd_data = '0;
  logic        cmd_valid = 1'b0;
  logic        sync_pps = 1'b0;
  logic        sync_bs_frame = 1'b0;
  logic        sync_bs_valid = 1'b0;
  logic        rpt_ready = 1'b1;
  logic [15:0] cov_data = '0;
  logic        cov_valid = 1'b0;
  logic        smp_ready = 1'b1;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  wire         cmd_ready;
  wire  [63:0] rpt_data;
  wire         rpt_valid;
  wire         cov_ready;
  wire  [31:0] smp_data;
  wire         smp_valid;
  wire         smp_last;
  wire  [7:0]  scan_out;

  slss_top dut (.*);

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  always #(RX_PERIOD / 2) rxclk_a = ~rxclk_a;
  initial #7.1 forever #(RX_PERIOD / 2) rxclk_b = ~rxclk_b;
  always #(TEST_PERIOD / 2) test_clk = ~test_clk;

  // Control outputs
  localparam int CONTROLS = 13;
  wire [CONTROLS-1:0] controls = {scan_out, smp_last, smp_valid, cov_ready, rpt_valid, cmd_ready};
  string names [CONTROLS] = '{"cmd_ready", "rpt_valid", "cov_ready", "smp_valid", "smp_last",
                              "scan_out[0]", "scan_out[1]", "scan_out[2]", "scan_out[3]",
                              "scan_out[4]", "scan_out[5]", "scan_out[6]", "scan_out[7]"};
  int    unknown [CONTROLS];
  real   first [CONTROLS];
  bit    checking = 1'b0;
  int    samples = 0;

  always @(negedge core_clk) begin
    if (checking) begin
      samples++;
      for (int i = 0; i < CONTROLS; i++) begin
        if (controls[i] !== 1'b0 && controls[i] !== 1'b1) begin
          if (unknown[i] == 0) first[i] = $realtime;
          unknown[i]++;
        end
      end
    end
  end

  task automatic core_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic pulse(input int which, input logic level);
    core_cycles(level ? 12 : 3);
    case (which)
      0: #3.1 core_rst_n = level;
      1: #3.1 rxa_rst_n = level;
      2: #3.1 rxb_rst_n = level;
    endcase
  endtask

  int failed = 0;

  initial begin

    // Power-up reset
    core_cycles(16);
    #2.7 core_rst_n = 1'b1;
    checking = 1'b1;
    core_cycles(5);
    #4.9 rxa_rst_n = 1'b1;
    core_cycles(3);
    #1.3 rxb_rst_n = 1'b1;
    core_cycles(300);

    // Each reset alone
    for (int which = 2; which >= 0; which--) begin
      pulse(which, 1'b0);
      pulse(which, 1'b1);
      core_cycles(300);
    end

    for (int i = 0; i < CONTROLS; i++) begin
      if (unknown[i] != 0) begin
        $display("unknown  %-12s %5d of %0d samples, first at %0.3f ns", names[i], unknown[i], samples, first[i]);
        failed++;
      end else begin
        $display("known    %-12s %5d samples, last value %b", names[i], samples, controls[i]);
      end
    end
    if (failed != 0 || samples == 0)
      $display("XPROP FAIL  %0d control outputs unknown after reset", failed);
    else
      $display("XPROP PASS  %0d control outputs known over %0d core cycles", CONTROLS, samples);
    $finish;
  end
endmodule
EOF

# ----------------------------------------------------------------------------
# Build and run
# ----------------------------------------------------------------------------
# UNIT_DELAY puts 0.1 ns on every flop so that data never races a clock
# through the zero-delay gates of a clock mux or gate.
iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#0.1 -s xprop_reset_tb -o "$out_dir/xprop_reset.vvp" \
    "$out_dir/xprop_reset_tb.sv" "$netlist" \
    "$pdk_verilog/primitives.v" "$pdk_verilog/sky130_fd_sc_hd.v" \
    "$sram_models/sky130_sram_1kbyte_1rw1r_32x256_8.v" "$sram_models/sky130_sram_2kbyte_1rw1r_32x512_8.v" \
    > "$out_dir/iverilog.log" 2>&1 || { tail -20 "$out_dir/iverilog.log"; fail "iverilog could not build the netlist"; }

timeout 3600 vvp -n "$out_dir/xprop_reset.vvp" > "$out_dir/simulation.log" 2>&1 \
    || { tail -20 "$out_dir/simulation.log"; fail "simulation stopped or timed out"; }

grep -E "^(known|unknown) " "$out_dir/simulation.log" || true
result=$(grep -E "^XPROP (PASS|FAIL)" "$out_dir/simulation.log" || true)
[ -n "$result" ] || fail "simulation printed no result, see $out_dir/simulation.log"
echo "$result"
[[ $result == "XPROP PASS"* ]]
