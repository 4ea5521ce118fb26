# ============================================================================
# eco.tcl
# Timing ECO on the routed database, on extracted parasitics
# ============================================================================

source flow/config.tcl
set out_dir $build_dir/eco
file mkdir $out_dir
set_thread_count $::env(FLOW_THREADS)

# ----------------------------------------------------------------------------
# Read
# ----------------------------------------------------------------------------
read_db $build_dir/route/slss_route.odb
source flow/analysis.tcl
source flow/timing_reports.tcl
set ::clock_tree_built 1
read_sdc constraints/slss_func.sdc
free_scan_enable

set_dont_use $dont_use_cells
set_placement_padding -masters $tie_cell -left 1 -right 1
foreach {layer adjustment} $route_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_routing_layers -signal $min_layer-$max_layer -clock $clock_layer-$max_layer

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# Extracted with the kit's rules for each corner, maximum for slow and
# minimum for fast, with the cut resistances that sign-off's extraction
# gives the technology.
set cut_resistance {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38}
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
foreach {layer ohms} $cut_resistance {
    [$tech findLayer $layer] setResistance $ohms
}
proc extract_corners {out_dir tag} {
    foreach corner {slow fast} rc {max min} {
        define_process_corner -ext_model_index 0 $rc
        extract_parasitics -ext_model_file \
            $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rc.calibre
        write_spef $out_dir/slss_${tag}_$corner.spef
    }
    foreach corner {slow fast} {
        read_spef -corner $corner $out_dir/slss_${tag}_$corner.spef
    }
}
extract_corners $out_dir routed
report_stage_summary $out_dir/slss_eco_before.txt "routed, extracted, before the ECO"
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $out_dir/slss_eco_before_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $out_dir/slss_eco_before_hold.rpt

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------
# Every instance is recorded with its master and place, so that the nets of
# new, resized and moved cells can be found afterwards. Cells that are not
# edited stay locked through legalization, so that only new and resized
# cells move.
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# The guides in the database predate the diodes of the antenna rounds after
# detailed routing, and the resizer stopped on such a net (RSZ-0074, run
# 17). The guides are built again for the netlist as it stands; the
# detailed wires stay.
global_route -allow_congestion -congestion_iterations 15
global_route -start_incremental
repair_timing -setup -hold -setup_margin 0.05 -hold_margin 0.05 -max_utilization $max_utilization

set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets whose pins were added, resized or moved lose their wires, and the
# router takes them again from the incremental guides.
set touched [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]} {
        lassign [dict get $before $name] master location
        if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]} {
            continue
        }
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco: [expr {[llength [$block getInsts]] - [dict size $before]}] instances added, [dict size $touched] nets rerouted"
global_route -end_incremental -congestion_report_file $out_dir/slss_eco_congestion.rpt

detailed_route -output_drc $out_dir/slss_eco_drc.rpt -verbose 1
check_antennas -report_file $out_dir/slss_eco_antenna.rpt

# ----------------------------------------------------------------------------
# Checkpoint and reports
# ----------------------------------------------------------------------------
write_db $out_dir/slss_eco.odb

extract_corners $out_dir eco
report_stage_summary $out_dir/slss_eco_summary.txt "routed, extracted, after the ECO"
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $out_dir/slss_eco_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $out_dir/slss_eco_hold.rpt
report_design_area
