# ============================================================================
# cts_mirror.tcl
# Mirroring and the functional-mode checkpoint after the tree's repair
# ============================================================================
# A session of its own, reading the legalized database that flow/cts.tcl
# writes. optimize_mirroring depends on the state that a session's threaded
# repairs leave behind (flow/place_final.tcl): run after them in one
# session, it gave another database in two builds of one placement than a
# session that read the legalized database, and that one was the same in
# each such session.

source flow/config.tcl
set out_dir $build_dir/cts
set_thread_count $::env(FLOW_THREADS)

read_db $out_dir/slss_cts_legal.odb
source flow/analysis.tcl
source flow/timing_reports.tcl
set ::clock_tree_built 1
read_sdc constraints/slss_func.sdc
free_scan_enable

set_dont_use $dont_use_cells
set_placement_padding -masters $tie_cell -left 1 -right 1
set_placement_padding -masters $npc_cell -left 1

optimize_mirroring
check_placement -verbose

# ----------------------------------------------------------------------------
# Checkpoint and reports
# ----------------------------------------------------------------------------
write_db $out_dir/slss_cts_func.odb

estimate_parasitics -placement
foreach corner {slow fast} {
    report_clock_latency -scenes $corner > $out_dir/slss_cts_latency_$corner.rpt
    report_clock_skew -scenes $corner > $out_dir/slss_cts_skew_$corner.rpt
}
report_capture_window $out_dir/slss_cts_capture.rpt
report_stage_summary $out_dir/slss_cts_summary.txt "clock trees, functional mode after repair"
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $out_dir/slss_cts_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $out_dir/slss_cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/slss_cts_electrical.rpt
report_design_area
