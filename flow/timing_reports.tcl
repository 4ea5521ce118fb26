# ============================================================================
# timing_reports.tcl
# Clock tree, capture window and slack reports
# ============================================================================

proc ns {seconds} {
    return [format %.3f [sta::time_sta_ui $seconds]]
}

# ----------------------------------------------------------------------------
# Receive capture window
# ----------------------------------------------------------------------------
# One row for each lane, edge and corner. Data is the delay from the port to
# the capture flop, clock the latency of its clock pin, so that data minus
# clock is the offset that sets the window. The spread of that offset over
# the 13 lanes of one edge is the per-lane skew.
proc report_capture_window {file_name} {
    set block [ord::get_db_block]
    set out [open $file_name w]
    puts $out [format "%-14s %-5s %-5s %8s %8s %8s %8s %8s" \
        lane edge corner setup hold data clock offset]
    set summary {}
    foreach prefix {rxa rxb} {
        set lanes [list ${prefix}_frame]
        for {set bit 0} {$bit < 12} {incr bit} {
            lappend lanes "${prefix}_data\[$bit\]"
        }
        foreach corner {slow fast} {
            foreach lane $lanes {
                foreach pin [get_fanout -from [get_ports $lane] -endpoints_only -flat] {
                    set setup [lindex [find_timing_paths -to $pin -path_delay max -scenes $corner] 0]
                    if {$setup eq ""} {
                        puts $out [format "%-14s no path to %s" $lane [get_full_name $pin]]
                        continue
                    }
                    set path        [$setup path]
                    set data        [expr {[$path arrival] - [[$path start_path] arrival]}]
                    set clock       [$setup target_clk_delay]
                    set setup_slack [$setup slack]
                    set edge        [expr {[[$setup target_clk_edge] transition] eq "^" ? "rise" : "fall"}]
                    set hold_slack  [[lindex [find_timing_paths -to $pin -path_delay min -scenes $corner] 0] slack]
                    set offset [expr {[sta::time_sta_ui $data] - [sta::time_sta_ui $clock]}]
                    dict lappend summary "$prefix $edge $corner" $offset
                    puts $out [format "%-14s %-5s %-5s %8s %8s %8s %8s %8.3f" $lane $edge $corner \
                        [ns $setup_slack] [ns $hold_slack] [ns $data] [ns $clock] $offset]
                }
            }
        }
    }
    puts $out ""
    puts $out [format "%-5s %-5s %-5s %8s %8s %8s" port edge corner "min" "max" spread]
    dict for {key offsets} $summary {
        set low  [tcl::mathfunc::min {*}$offsets]
        set high [tcl::mathfunc::max {*}$offsets]
        puts $out [format "%-5s %-5s %-5s %8.3f %8.3f %8.3f" {*}$key $low $high [expr {$high - $low}]]
    }
    close $out
}

# ----------------------------------------------------------------------------
# Stage summary
# ----------------------------------------------------------------------------
proc worst_slack {corner min_max} {
    set paths [find_timing_paths -path_delay $min_max -scenes $corner -group_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
        return "none"
    }
    return [ns [[lindex $paths 0] slack]]
}

proc report_stage_summary {file_name stage} {
    set out [open $file_name w]
    puts $out [format "%-24s %s" stage $stage]
    foreach corner {slow fast} {
        puts $out [format "%-24s %10s ns" "setup WNS $corner" [worst_slack $corner max]]
        puts $out [format "%-24s %10s ns" "hold WNS $corner" [worst_slack $corner min]]
    }
    puts $out [format "%-24s %10.3f ns" "setup TNS" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
    puts $out [format "%-24s %10.3f ns" "hold TNS" [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
    puts $out [format "%-24s %10d" instances [llength [[ord::get_db_block] getInsts]]]
    close $out
}
