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
set_placement_padding -masters $npc_cell -left 1
estimate_parasitics -placement
report_stage_summary $out_dir/slss_cts_shift_before.txt "clock trees, shift mode before hold repair"

# ----------------------------------------------------------------------------
# Hold repair
# ----------------------------------------------------------------------------
# Every domain clock is TEST_CLK here, so a chain that passes from a receive
# tree to the core tree has a hold check across the two trees.
set hold_margin 0.10

# The resets and 1PPS enter through their port buffers and fan out to the
# synchronizers and the reset bypass muxes. In shift mode they have removal
# checks against TEST_CLK (0.77 ns short at u_core_reset_sync, run 12), and
# the resizer put a 1.3 ns delay cell on the port net, which all their
# functional paths share: the one to the receive FIFOs' reset bypass then
# missed its one-period bound by 0.61 ns at global route. Each such
# endpoint gets a delay cell of its own in front of it instead, so the
# functional paths to other endpoints keep their length.
set async_ports [get_ports {core_rst_n rxa_rst_n rxb_rst_n sync_pps}]
set shift_hold_cell sky130_fd_sc_hd__dlygate4sd3_1
set delayed 0
foreach path_end [find_timing_paths -path_delay min -from $async_ports -slack_max $hold_margin \
                      -group_path_count 1000 -endpoint_path_count 1] {
    set pin [$path_end pin]
    set inst [sta::sta_to_db_inst [$pin instance]]
    set location [lmap value [$inst getLocation] {ord::dbu_to_microns $value}]
    insert_buffer -buffer_cell $shift_hold_cell -net [get_nets -of_objects $pin] -load_pins $pin \
        -location $location -buffer_name shift_hold_delay -net_name shift_hold_delay_net
    incr delayed
}
puts "shift hold: $delayed endpoints of asynchronous inputs delayed at the endpoint"
# The receive lanes are designed nets from pin to delay cell to capture
# flops. Given a hold miss behind one, the resizer tried to buffer the pin's
# net ahead of the untouchable delay cell and stopped with RSZ-3009 on
# rxa_frame (run 23, first start); the lanes are therefore left out of the
# repair, and their hold in this mode is read from the reports.
set rx_lanes {}
foreach prefix {rxa rxb} {
    lappend rx_lanes [get_nets ${prefix}_frame]
    for {set bit 0} {$bit < 12} {incr bit} {
        lappend rx_lanes [get_nets "${prefix}_data\[$bit\]"]
    }
}
set_dont_touch $rx_lanes

# The functional setup paths within guard_slack (flow/cts_guard.tcl) are
# left alone too, so that the hold buffers go onto the short branches.
set source [open $out_dir/slss_cts_guarded_nets.txt]
set guarded [lmap name [split [string trim [read $source]] \n] {get_nets -quiet $name}]
close $source
set guarded [lsearch -all -inline -not -exact $guarded ""]
set_dont_touch $guarded
puts "shift hold: [llength $guarded] functional setup nets kept from the repair"

estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin -max_utilization $max_utilization
unset_dont_touch $rx_lanes
unset_dont_touch $guarded
detailed_placement
check_placement -verbose

write_db $out_dir/slss_cts_shift.odb

estimate_parasitics -placement
report_stage_summary $out_dir/slss_cts_shift_summary.txt "clock trees, shift mode after hold repair"
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $out_dir/slss_cts_shift_hold.rpt
