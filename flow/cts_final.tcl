# ============================================================================
# cts_final.tcl
# Functional repair again after the shift-mode hold repair
# ============================================================================

source flow/config.tcl
set out_dir $build_dir/cts
set_thread_count $::env(FLOW_THREADS)

# ----------------------------------------------------------------------------
# Read
# ----------------------------------------------------------------------------
read_db $out_dir/slss_cts_shift.odb
source flow/analysis.tcl
source flow/timing_reports.tcl
set ::clock_tree_built 1
read_sdc constraints/slss_func.sdc
free_scan_enable

set_dont_use $dont_use_cells
set_placement_padding -masters $tie_cell -left 1 -right 1
set_placement_padding -masters $npc_cell -left 1
estimate_parasitics -placement
report_stage_summary $out_dir/slss_cts_final_before.txt "clock trees, functional mode after the shift hold repair"

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# The shift-mode delay cells in front of the reset and 1PPS endpoints
# lengthen functional paths that are bounded to one core period (the
# receive FIFO A reset synchronizer missed by 0.08 ns after them, run 12).
# The functional repair runs again with those cells kept, so that it
# resizes and rebuffers around them instead of taking them out.
foreach inst [get_cells shift_hold_delay*] {
    set_dont_touch $inst
}
set hold_margin  0.10
set setup_margin 0.0
repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin \
    -max_utilization $max_utilization
detailed_placement
check_placement -verbose
foreach inst [get_cells shift_hold_delay*] {
    unset_dont_touch $inst
}

# ----------------------------------------------------------------------------
# Checkpoint and reports
# ----------------------------------------------------------------------------
write_db $out_dir/slss_cts.odb

estimate_parasitics -placement
report_stage_summary $out_dir/slss_cts_final.txt "clock trees, functional mode after the final repair"
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $out_dir/slss_cts_final_setup.rpt
report_design_area
