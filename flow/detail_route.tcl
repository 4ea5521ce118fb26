# ============================================================================
# detail_route.tcl
# Detailed route and antenna repair on the routed wires
# ============================================================================

source flow/config.tcl
set out_dir $build_dir/route
file mkdir $out_dir
set_thread_count $::env(FLOW_THREADS)

# ----------------------------------------------------------------------------
# Read
# ----------------------------------------------------------------------------
# The database of the global-route stage carries its guides.
read_db $build_dir/grt/slss_global_route.odb
source flow/analysis.tcl
set ::clock_tree_built 1
read_sdc constraints/slss_func.sdc

set_placement_padding -masters $tie_cell -left 1 -right 1
set_placement_padding -masters $npc_cell -left 1

# ============================================================================
# Detailed route
# ============================================================================
# A marker file is written after every iteration, so that a run that stops
# converging shows where its violations lie before it ends.
set route_args [list -output_drc $out_dir/slss_route_drc.rpt -output_maze $out_dir/slss_route_maze.log \
    -drc_report_iter_step 1 -verbose 1]
detailed_route {*}$route_args
write_db $out_dir/slss_route_first.odb

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
# The guides' repair leaves a few nets that only the routed wires show.
# Each round takes another detailed route, so only a few are allowed.
set diode_cell sky130_fd_sc_hd__diode_2
set antenna_rounds 0
while {[check_antennas -report_file $out_dir/slss_route_antenna_$antenna_rounds.rpt] > 0 && $antenna_rounds < 2} {
    repair_antennas_designed $diode_cell -ratio_margin 30
    detailed_placement
    detailed_route {*}$route_args
    incr antenna_rounds
}

# ----------------------------------------------------------------------------
# Checkpoint
# ----------------------------------------------------------------------------
write_db $out_dir/slss_route.odb
check_antennas -report_file $out_dir/slss_route_antenna.rpt
report_design_area
