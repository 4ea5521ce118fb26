# ============================================================================
# place_final.tcl
# Mirroring, placed checkpoint and placed timing
# ============================================================================
# A session of its own, reading the legalized database that flow/place.tcl
# writes. optimize_mirroring depends on the state that the session's
# threaded repairs leave behind: run after them in one session, it gave
# three different databases in four builds of the same global placement,
# while each of sixteen sessions that read the legalized database gave the
# same one.

source flow/config.tcl
set out_dir $build_dir/place
set_thread_count $place_threads

read_db $out_dir/slss_place_legal.odb
source flow/place_setup.tcl

optimize_mirroring
check_placement -verbose

write_db $out_dir/slss_place.odb
write_def $out_dir/slss_place.def

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 3 -sort_by_slack -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $out_dir/slss_place_setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/slss_place_electrical.rpt
check_setup -verbose > $out_dir/slss_place_check_setup.rpt

set summary [open $out_dir/slss_place_summary.txt w]
foreach group {CORE_CLK RXCLK_A RXCLK_B asynchronous {path delay}} {
    set paths [find_timing_paths -path_group [list $group] -group_path_count 1]
    if {[llength $paths]} {
        puts $summary [format "%-20s %10.3f ns" "WNS $group" [sta::time_sta_ui [[lindex $paths 0] slack]]]
    }
}
puts $summary [format "%-20s %10.3f ns" "setup WNS" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $summary [format "%-20s %10.3f ns" "setup TNS" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $summary [format "%-20s %10d" "instances" [llength [[ord::get_db_block] getInsts]]]
close $summary
report_design_area

# Global routing estimates congestion only. The checkpoint above keeps no
# guides, because the routing stage builds its own after the clock tree.
foreach {layer adjustment} $route_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}

# The router can stop on an overflowed edge counter (GRT-0229) during its
# extra iterations, so a failed estimate is recorded and does not fail the
# stage.
set failed [catch {
    global_route -allow_congestion -verbose -congestion_iterations $route_iterations \
        -congestion_report_file $out_dir/slss_place_congestion.rpt
} message]
set summary [open $out_dir/slss_place_summary.txt a]
puts $summary [format "%-20s %s" "route estimate" [expr {$failed ? "failed: $message" : "done"}]]
close $summary
