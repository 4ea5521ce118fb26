# Deliberately broken input for lane_report.tcl: rxa_data[5] carries 2 pF more than the other lanes.
# ============================================================================
# bad_lane_skew.sdc
# Functional constraints with one heavily loaded lane
# ============================================================================

source constraints/slss_func.sdc

set_load -pin_load 2.0 [get_ports {rxa_data[5]}]
