# ============================================================================
# global_route_size.tcl
# Setup repair by cell sizing on the global routes
# ============================================================================
# Repair that adds buffers reroutes each new net at once and takes too long
# at this stage (global_route.tcl), but a resized cell keeps its nets: only
# the cells that legalization moves to make room are rerouted, in one
# incremental pass. Run 23 reached global route with setup at -0.337 ns at
# the slow corner on a chain of weak cells (o21ai_0, or2_0, maj3_1 in the
# manager's power step) and -0.197 ns at the command port's ready flag, with
# no overflow. Sizing only, with a margin, gives the detailed router a
# database whose estimate meets setup or nearly.

source flow/config.tcl
set out_dir $build_dir/grt
set_thread_count $::env(FLOW_THREADS)

read_db $out_dir/slss_grt_antennas.odb
source flow/analysis.tcl
source flow/timing_reports.tcl
set ::clock_tree_built 1
read_sdc constraints/slss_func.sdc
free_scan_enable

set_dont_use $dont_use_cells
set_placement_padding -masters $tie_cell -left 1 -right 1
set_placement_padding -masters $npc_cell -left 1

# The receive lanes and their designed cells keep their sizes.
foreach inst [get_cells -quiet {*_lane_delay* *_rise_clock*}] {
    set_dont_touch $inst
}

set size_margin 0.05
set hold_margin 0.05
estimate_parasitics -global_routing
report_stage_summary $out_dir/slss_grt_size_before.txt "global route, before sizing"

global_route -start_incremental
repair_timing -setup -setup_margin $size_margin -skip_buffering -skip_buffer_removal \
    -skip_gate_cloning -skip_size_down -max_utilization $max_utilization
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $out_dir/slss_grt_size_congestion.rpt
source flow/clock_layers.tcl
hold_clock_layers $out_dir/slss_grt_size_clock_layers.rpt

# Sizing can shorten hold paths and move diodes' neighbours: both are
# reported here and left to the detailed router's antenna rounds and the
# sign-off.
estimate_parasitics -global_routing
set antenna_violations [check_antennas -report_file $out_dir/slss_grt_size_antenna.rpt]
puts "global route sizing: $antenna_violations antenna violations after sizing"

write_guides $out_dir/slss_route.guide
write_db $out_dir/slss_global_route.odb
report_stage_summary $out_dir/slss_grt_summary.txt "global route, after sizing"
report_capture_window $out_dir/slss_grt_capture.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $out_dir/slss_grt_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $out_dir/slss_grt_hold.rpt
report_design_area
