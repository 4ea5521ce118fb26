kind = "block"
kit = "sky130hd"
# Synthesis ceiling of twice the corrected estimate, 100,650 cells at
# LANES = 16 (the frozen RTL's count): size allows 1.5 x cells.
cells = 134200

[limits]
ir_drop_pct = 3

[routing]
top_layer = "met4"
top_supply_layer = "met5"

[power.macro_mw]
sky130_sram_2kbyte_1rw1r_32x512_8 = 5.0
sky130_sram_1kbyte_1rw1r_32x256_8 = 5.0

[[timing.clock]]
name = ["CORE_CLK"]
modes = ["func"]
period_ns = 13.0208
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = ["RXCLK_A", "RXCLK_B"]
modes = ["func"]
period_ns = 32.552
uncertainty_ns = [0.05, 0.65]

[[timing.clock]]
name = ["TEST_CLK"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.4]

[[timing.port]]
name = ["rxa_data*", "rxa_frame", "rxb_data*", "rxb_frame"]
modes = ["func"]
input_ns = [1.2, 15.076]
both_edges = true
against = "pin"

[[timing.port]]
name = ["rpt_*", "smp_*", "cov_*"]
modes = ["func"]
input_ns = [0.0, 5.2]
output_ns = [0.0, 5.2]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 7.0]
output_ns = [0.0, 7.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 7.0]
output_ns = [0.0, 7.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[[goal]]
figure = "bench_lag_cycles"
max = 20.0

# Outline of the frozen RTL at 46% starting utilization of the L: die
# bounding box 3,202.06 x 2,143.36 um.
[[goal]]
figure = "die_area_um2"
max = 6863200
