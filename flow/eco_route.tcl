# ============================================================================
# eco_route.tcl
# Routing of the ECO's edits, antenna check, extraction and reports
# ============================================================================

source flow/config.tcl
source flow/eco_round.tcl
set_thread_count $::env(FLOW_THREADS)

# The edited database carries the incremental guides of the changed nets,
# and every other net keeps the detailed router's wires.
read_db $out_dir/slss_eco_edited.odb
source flow/analysis.tcl
source flow/timing_reports.tcl
set ::clock_tree_built 1
set_placement_padding -masters $tie_cell -left 1 -right 1
set_placement_padding -masters $npc_cell -left 1
set_placement_padding -masters sky130_fd_sc_hd__and2_0 -left 1

source flow/extraction.tcl
source flow/clock_layers.tcl
set block [ord::get_db_block]

# The router can stop on a pin that it finds no access point for, on a net
# that the edits did not touch (DRT-1231): in run 18 it stopped so on the
# RESET_B pins of two sdfrtp_1 flops, on two nets of the reset tree, once
# in its first iteration and once in its third. Every net that reaches an
# asynchronous reset or set pin loses its wire beforehand and is routed
# again whole. A net that stops the router all the same loses its wire too,
# and the route starts again, at most access_rounds times.
set reset_nets [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] in {RESET_B SET_B}} {
            dict set reset_nets [$net getName] $net
            break
        }
    }
}
foreach net [dict values $reset_nets] {
    odb::dbWire_destroy [$net getWire]
}
puts "eco: [dict size $reset_nets] nets to reset and set pins routed again"

set route_args [list -output_drc $out_dir/slss_eco_drc.rpt -verbose 1]
set access_rounds 4
for {set round 0} {1} {incr round} {
    if {![catch {tee -variable route_log [list detailed_route {*}$route_args]} message]} {
        break
    }
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $route_log]
    if {$round >= $access_rounds || [llength $pins] == 0} {
        error $message
    }
    foreach {match pin_name} $pins {
        set iterm [sta::sta_to_db_pin [get_pins $pin_name]]
        set net [$iterm getNet]
        puts "eco: no access point on $pin_name, net [$net getName] is routed again"
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}
unset route_log
set diode_cell sky130_fd_sc_hd__diode_2
set antenna_rounds 0
while {[check_antennas -report_file $out_dir/slss_eco_antenna_$antenna_rounds.rpt] > 0 && $antenna_rounds < 2} {
    repair_antennas_designed $diode_cell -ratio_margin 30
    detailed_placement
    hold_clock_layers $out_dir/slss_eco_clock_layers_$antenna_rounds.rpt
    detailed_route {*}$route_args
    incr antenna_rounds
}

# ----------------------------------------------------------------------------
# Checkpoint and reports
# ----------------------------------------------------------------------------
write_db $out_dir/slss_eco.odb
check_antennas -report_file $out_dir/slss_eco_antenna.rpt

extract_corners $out_dir eco
foreach corner {slow fast} {
    read_spef -corner $corner $out_dir/slss_eco_$corner.spef
}
# Read after the parasitics, as sign-off does, so that the port budgets
# refer to the same register at the mean clock arrival (flow/eco.tcl).
read_sdc constraints/slss_func.sdc
free_scan_enable
report_stage_summary $out_dir/slss_eco_summary.txt "routed, extracted, after the ECO"
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $out_dir/slss_eco_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $out_dir/slss_eco_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/slss_eco_electrical.rpt
report_capture_window $out_dir/slss_eco_capture.rpt
report_design_area
