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
# Scan chains
# ----------------------------------------------------------------------------
# The chains are ordered on the initial placement, so that the Nesterov
# placement that follows sees the scan nets.
global_placement -skip_nesterov_place
source flow/stitch.tcl

# ----------------------------------------------------------------------------
# High-fanout nets
# ----------------------------------------------------------------------------
# The trees are built on the initial placement too, so that the resizer
# inside the timing-driven placement finds them already balanced.
source flow/fanout_tree.tcl

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
global_placement -timing_driven -density $place_density \
    -pad_left $place_padding -pad_right $place_padding

# The resizer inside the timing-driven placement parks a few buffers over
# the notch. Legalizing here leaves a database that holds to the floorplan.
detailed_placement

write_db $out_dir/slss_global.odb
