# ============================================================================
# cts_guard.tcl
# Functional setup paths that the shift-mode hold repair must leave alone
# ============================================================================
# The shift mode times every port against TEST_CLK's mean arrival over all
# three domains, which the short receive trees pull below the core tree's,
# so short paths from the command port to its registers miss hold there.
# Repaired in that mode alone, where setup has a 40 ns period, the hold
# buffers went onto nets that the command decoder's functional setup paths
# share: setup at the slow corner fell from +0.008 ns to -1.250 ns, and the
# functional repair after it got back to -0.507 ns (run 23, first pass).
# This session lists the nets of every functional setup path with less
# than guard_slack of slack, and the shift-mode repair keeps off them. With
# it, the worst functional path after the shift-mode repair was no longer
# the command port's but the receive FIFO A reset's recovery, behind its
# shift-mode delay cell (-1.044 ns, repaired to -0.321 ns after it, run 23).
# The guard is judged only with the command registers' new placement, so
# their share of that change is not measured apart.

source flow/config.tcl
set out_dir $build_dir/cts
set_thread_count $::env(FLOW_THREADS)

read_db $out_dir/slss_cts_func.odb
source flow/analysis.tcl
set ::clock_tree_built 1
read_sdc constraints/slss_func.sdc
free_scan_enable
estimate_parasitics -placement

set guard_slack 0.5
set nets [dict create]
set endpoints 0
proc guard_paths {path_ends} {
    upvar nets nets endpoints endpoints
    foreach path_end $path_ends {
        incr endpoints
        foreach pin [[$path_end path] pins] {
            set net [get_nets -quiet -of_objects $pin]
            if {$net ne "" && ![$pin is_top_level_port]} {
                dict set nets [get_full_name $net] 1
            }
        }
    }
}
guard_paths [find_timing_paths -path_delay max -slack_max $guard_slack \
                 -group_path_count 100000 -endpoint_path_count 4]
# The four worst paths to an endpoint miss most bits of a bus that meets in
# one decoder register, so each stream input's own paths are guarded as
# well. Without that the shift-mode repair delays a port net that a tight
# functional setup path shares. test_mode is left out, since it selects the
# clock ahead of the ports' reference pin and a search from it does not end.
set stream_inputs {cmd_data[*] cmd_valid sync_bs_frame sync_bs_valid rpt_ready cov_data[*] cov_valid smp_ready}
foreach port [get_ports $stream_inputs] {
    guard_paths [find_timing_paths -path_delay max -from $port -slack_max $guard_slack \
                     -group_path_count 1000 -endpoint_path_count 1]
}
set out [open $out_dir/slss_cts_guarded_nets.txt w]
puts $out [join [dict keys $nets] \n]
close $out
puts [format "guard: %d nets on %d setup paths with less than %.2f ns of slack" \
    [dict size $nets] $endpoints $guard_slack]
