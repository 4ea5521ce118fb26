# Deliberately broken input for sram_margin.tcl: CORE_CLK carries 2.5 ns of setup uncertainty.
# ============================================================================
# bad_sram_margin.sdc
# Functional constraints with a short peer read
# ============================================================================

source constraints/slss_func.sdc

# On run 28's database the peer SRAM reads then meet setup at the SDC's 1.10
# derate and miss it at 1.25.
set_clock_uncertainty -setup 2.50 [get_clocks CORE_CLK]
