# Deliberately broken input for clock_report.tcl: core_clk and rxclk_a carry 5 pF at their pins.
# ============================================================================
# bad_clock_insertion.sdc
# Functional constraints with slow clock pins
# ============================================================================

source constraints/slss_func.sdc

set_load -pin_load 5.0 [get_ports {core_clk rxclk_a}]
