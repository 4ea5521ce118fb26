include = "signoff/slss.limits.toml"
design = "design.json"
# The block has about 190,000 placed instances and six SRAMs on 5.6 mm2, so
# every tool's time-out is stretched.
patience = 4

# CI judges the goals on the placed database (-D layout=...).
[vars]
layout = "build/slss/final/slss_final.odb"

[files]
synth = "build/slss/synth/slss_synth.v"
odb = "$layout"
gds = "build/slss/final/slss_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/slss_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/slss_shift.sdc"]

# The layout is made with run-time copies of the kit's LEFs that give each
# input pin a gate area, so that the router protects it from antennas.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]
lef = "build/slss/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]
lef = "build/slss/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[timing.macro_pin]]
name = ["u_ring/*/u_macro/addr0*", "u_ring/*/u_macro/addr1*", "u_ring/*/u_macro/wmask0*",
        "u_manager/*/u_macro/addr0*", "u_manager/*/u_macro/addr1*", "u_manager/*/u_macro/wmask0*"]
reason = "the SRAM views set a 0.04 ns transition limit on address and mask pins that no cell of the library meets; these pins are held to the SDC's max transition instead"

# The receive capture registers hang on shallow local trees of their own,
# built so that each lane's data tracks its clock across corners
# (specification section 10.4, receive capture). In shift mode one TEST_CLK
# reaches them through those trees and the rest of the die through the deep
# core tree, so they stand about 1.35 ns before the TEST_CLK mean at the slow
# corner by design. Their capture window is judged lane by lane by the own
# lane report (scripts/lane_report.tcl).
[[timing.offset]]
name = ["u_capture_a/capture_*", "u_capture_b/capture_*"]
reason = "receive capture registers are clocked on shallow local trees for the DDR pin timing, apart from the core tree; their window is judged by the own lane report"

# ----------------------------------------------------------------------------
# Scan and test inputs
# ----------------------------------------------------------------------------
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement; in functional use scan_en and test_mode are 0"

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from = ["sync_pps"]
reason = "GNSS 1PPS is asynchronous to every clock; a two-flop synchronizer in the sync-source manager"

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo_a.wr_gray", "u_fifo_b.wr_gray"]
reason = "Gray-coded FIFO write pointer into CORE_CLK"

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo_a.rd_gray", "u_fifo_b.rd_gray"]
reason = "Gray-coded FIFO read pointer into the receive domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo_a.u_wr_reset.stages[1]", "u_fifo_b.u_wr_reset.stages[1]", "u_fifo_a.overflow", "u_fifo_b.overflow"]
reason = "receive-side reset level, the output of the write side's reset synchronizer, and the sticky overflow flag; both are levels that CORE_CLK samples through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_fifo_a.storage*", "u_fifo_b.storage*"]
reason = "FIFO words are read only behind the synchronized write pointer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n"]
to = ["u_core_reset_sync.stages", "u_fifo_a.u_wr_reset.stages", "u_fifo_b.u_wr_reset.stages"]
reason = "asynchronous core reset, asserted asynchronously and released through a two-flop synchronizer in each domain"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rxa_rst_n", "rxb_rst_n"]
to = ["u_fifo_a.u_wr_reset.stages", "u_fifo_b.u_wr_reset.stages"]
reason = "asynchronous receive-port resets, each released through the two-flop synchronizer of its write side"

# ----------------------------------------------------------------------------
# Power workload
# ----------------------------------------------------------------------------
[power]
workload = "test=workload"
from_ns = "window_start_ns"
to_ns = "window_end_ns"

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
# The views that the top level reads as text are committed in handoff/ and
# must equal those that make views has just written from the final database.
[[rebuilt]]
committed = "handoff/slss_top.lef"
built = "build/slss/handoff/slss_top.lef"

[[rebuilt]]
committed = "handoff/slss_top_*_*C_*.lib"
built = "build/slss/handoff/slss_top_*_*C_*.lib"

[[rebuilt]]
committed = "handoff/slss_top_func.sdc"
built = "build/slss/handoff/slss_top_func.sdc"

[[rebuilt]]
committed = "handoff/slss_top_shift.sdc"
built = "build/slss/handoff/slss_top_shift.sdc"

[[rebuilt]]
committed = "handoff/slss_top_pins.txt"
built = "build/slss/handoff/slss_top_pins.txt"

# The GDS, netlist and SPEF are delivered from the build folder, and the
# manifest holds each one's size and SHA-256.
[[rebuilt]]
committed = "handoff/slss_top_manifest.txt"
built = "build/slss/handoff/slss_top_manifest.txt"
