# ============================================================================
# cts_shift.tcl
# Shift-mode hold repair after the clock trees
# ============================================================================

source flow/config.tcl
set out_dir $build_dir/cts
set_thread_count $::env(FLOW_THREADS)

# ----------------------------------------------------------------------------
# Read
# ----------------------------------------------------------------------------
read_db $out_dir/slss_cts_func.odb
source flow/analysis.tcl
source flow/timing_reports.tcl
set ::clock_tree_built 1
read_sdc constraints/slss_shift.sdc

set_dont_use $dont_use_cells
set_placement_padding -masters $tie_cell -left 1 -right 1
estimate_parasitics -placement
report_stage_summary $out_dir/slss_cts_shift_before.txt "clock trees, shift mode before hold repair"

# ----------------------------------------------------------------------------
# Hold repair
# ----------------------------------------------------------------------------
# Every domain clock is TEST_CLK here, so a chain that passes from a receive
# tree to the core tree has a hold check across the two trees.
set hold_margin 0.10
repair_timing -hold -hold_margin $hold_margin -max_utilization $max_utilization
detailed_placement
check_placement -verbose

write_db $out_dir/slss_cts.odb

estimate_parasitics -placement
report_stage_summary $out_dir/slss_cts_shift_summary.txt "clock trees, shift mode after hold repair"
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $out_dir/slss_cts_shift_hold.rpt
