# ============================================================================
# eco_round.tcl
# Folders of the ECO round that ECO_ROUND selects (1 by default)
# ============================================================================
# Round 1 edits the routed database in build/slss/eco; round 2 edits round
# 1's result in build/slss/eco2, and round 3 round 2's in build/slss/eco3
# (flow/eco.tcl).

set eco_round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
switch -- $eco_round {
    1       { set out_dir $build_dir/eco;  set eco_input $build_dir/route/slss_route.odb }
    2       { set out_dir $build_dir/eco2; set eco_input $build_dir/eco/slss_eco.odb }
    3       { set out_dir $build_dir/eco3; set eco_input $build_dir/eco2/slss_eco.odb }
    default { error "ECO_ROUND must be 1, 2 or 3, not $eco_round" }
}
