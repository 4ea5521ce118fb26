# ============================================================================
# global_place.tcl
# Scan stitching, fanout trees and timing-driven global placement
# ============================================================================

source flow/config.tcl
set out_dir $build_dir/global
file mkdir $out_dir
set_thread_count $place_threads

read_db $build_dir/floorplan/slss_floorplan.odb
source flow/place_setup.tcl

# ----------------------------------------------------------------------------
# High-fanout nets
# ----------------------------------------------------------------------------
# The resizer inside the timing-driven placement would buffer scan_en and
# the reset as chains, so these nets are kept from it and get trees by
# location once the cells have their places. Trees built on the initial
# placement, which is a clump at the die's centre, ended up spread over the
# L (scan_en leaf nets averaged 500 um, run 06).
source flow/fanout_tree.tcl
set tree_nets [high_fanout_nets]
foreach net_name $tree_nets {
    set_dont_touch [get_nets $net_name]
}

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
source flow/place_guides.tcl
set held [anchor_unit_registers $cmd_unit $cmd_pins $cmd_free $cmd_band_offset]
lappend held {*}[place_read_registers $pin_edge_halo $macro_halo]

global_placement -timing_driven -density $place_density \
    -pad_left $place_padding -pad_right $place_padding

foreach register $held {
    $register setPlacementStatus PLACED
}

# ----------------------------------------------------------------------------
# Trees and chains on the placed cells
# ----------------------------------------------------------------------------
# The chains are stitched only now, so that scan nets do not pull on the
# placement. Stitched on the initial placement, they and the trees made up
# 46% of the placed wire length (9.37 m against 5.07 m, run 06).
foreach net_name $tree_nets {
    unset_dont_touch [get_nets $net_name]
}
build_fanout_trees $tree_nets
source flow/stitch.tcl

# The resizer inside the timing-driven placement parks a few buffers over
# the notch, and the new tree buffers stand at their groups' centres.
detailed_placement

write_db $out_dir/slss_global.odb
