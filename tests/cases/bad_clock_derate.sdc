# Deliberately broken input for clock_report.tcl: a 20% late derate on the clock paths.
# ============================================================================
# bad_clock_derate.sdc
# Functional constraints with a heavy late clock derate
# ============================================================================

source constraints/slss_func.sdc

# The un-derated arrivals are unchanged, so only a check that judges the
# derated basis fails on this input.
set_timing_derate -late -clock 1.20
