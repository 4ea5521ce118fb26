# ============================================================================
# global_route.tcl
# Pin access, global route, antenna repair on the guides
# ============================================================================

source flow/config.tcl
set out_dir $build_dir/grt
file mkdir $out_dir
set_thread_count $::env(FLOW_THREADS)

# ----------------------------------------------------------------------------
# Read
# ----------------------------------------------------------------------------
read_db $build_dir/cts/slss_cts.odb
source flow/analysis.tcl
source flow/timing_reports.tcl
set ::clock_tree_built 1
read_sdc constraints/slss_func.sdc
free_scan_enable

set_dont_use $dont_use_cells
set_placement_padding -masters $tie_cell -left 1 -right 1
set_placement_padding -masters $npc_cell -left 1

# ============================================================================
# Global route
# ============================================================================
# met5 belongs to the grid. The adjustments leave room on met1 and met2 for
# pin access around the SRAMs and are set here only, because the placer
# reads them too and inflated the cells of a flat block with them.
foreach {layer adjustment} $route_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_routing_layers -signal $min_layer-$max_layer -clock $clock_layer-$max_layer

# The router's extra iterations took 25 minutes for 50 rounds and still
# left 248 overflowed gcell edges (run 09), at a usage of 35%. Fewer rounds
# are run and scattered overflow is left to the detailed router. More than
# overflow_limit edges end the stage here, with a database to look at,
# before detailed routing. The report holds one entry for each edge.
set overflow_limit 2000
set route_congestion_iterations 15
set congestion_report $out_dir/slss_grt_congestion.rpt
# The router writes the report only when an edge overflows, so one left by
# an earlier run would be counted again: run 23's second pass routed with
# no overflow and skipped the antenna repair on its predecessor's 109 edges.
file delete -force $congestion_report
pin_access
global_route -verbose -allow_congestion -congestion_iterations $route_congestion_iterations \
    -congestion_report_file $congestion_report
set overflowed 0
if {[file exists $congestion_report]} {
    set report [open $congestion_report]
    set overflowed [regexp -all -line {^violation type:} [read $report]]
    close $report
}
puts "global route: $overflowed overflowed gcell edges"
if {$overflowed > $overflow_limit} {
    write_db $out_dir/slss_global_route_failed.odb
    error "global route left $overflowed overflowed gcell edges, over $overflow_limit"
}

# ----------------------------------------------------------------------------
# Repair on global-route parasitics
# ----------------------------------------------------------------------------
# Each repeater that repair_design adds reroutes its net at once, and each
# reroute checks every gcell edge of the die. On the full design that took
# over 10 minutes without finishing the first of 128,942 nets, so repair at
# this stage is off unless route_repair is set, and timing rests on the
# repair after the clock tree.
set route_repair   0
set hold_margin    0.10
set setup_margin   0.0
estimate_parasitics -global_routing
report_stage_summary $out_dir/slss_grt_summary_before.txt "global route, before repair"

if {$route_repair} {
    global_route -start_incremental
    repair_design -max_utilization $max_utilization
    repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin \
        -max_utilization $max_utilization
    detailed_placement
    global_route -end_incremental -congestion_report_file $out_dir/slss_grt_congestion_repair.rpt
}

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
# Diodes and jumpers are put in on the guides, where repair_design can
# still follow them and each repaired net is rerouted by the global router
# alone. With one overflowed gcell edge, five rounds took 1,818 violating
# nets to 15 in 334 s on 4 threads (run 12). With 8 overflowed edges beside
# the SRAM read buffers, the repair's own reroute stopped the stage with
# GRT-0232 (run 19): repair_antennas reroutes without the congestion
# allowance of the global_route call unless it is given its own, so it is
# given -allow_congestion here, and the few edges left go to the detailed
# router as the main route's do. The repair is skipped only beyond
# antenna_overflow_limit edges, where each reroute ran the overflow rounds
# over the whole die (3,604 nets, unfinished after 12 minutes, run 09).
set antenna_overflow_limit 50
set diode_cell sky130_fd_sc_hd__diode_2
set antenna_violations [check_antennas -report_file $out_dir/slss_grt_antenna_before.rpt]
if {$overflowed > $antenna_overflow_limit} {
    puts "global route: antenna repair skipped, $overflowed overflowed gcell edges over $antenna_overflow_limit"
} elseif {$antenna_violations > 0} {
    repair_antennas_designed $diode_cell -iterations 5 -ratio_margin 30 -allow_congestion
    detailed_placement
    check_placement -verbose
    set antenna_violations [check_antennas -report_file $out_dir/slss_grt_antenna.rpt]
    puts "global route: $antenna_violations antenna violations after repair"
}

# ----------------------------------------------------------------------------
# Clock layers
# ----------------------------------------------------------------------------
source flow/clock_layers.tcl
hold_clock_layers $out_dir/slss_grt_clock_layers.rpt

# ----------------------------------------------------------------------------
# Checkpoint and reports
# ----------------------------------------------------------------------------
# Setup is then repaired by sizing in a session of its own
# (flow/global_route_size.tcl), which writes the stage's database.
estimate_parasitics -global_routing
write_db $out_dir/slss_grt_antennas.odb
report_stage_summary $out_dir/slss_grt_summary_antennas.txt "global route, antennas repaired"
foreach corner {slow fast} {
    report_clock_latency -scenes $corner > $out_dir/slss_grt_latency_$corner.rpt
}
report_design_area
