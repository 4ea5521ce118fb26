# ============================================================================
# place_setup.tcl
# Libraries, constraints and wire estimates for placement
# ============================================================================

read_liberty $slow_lib
foreach lib $sram_libs {
    read_liberty $lib
}
read_sdc constraints/slss_func.sdc

# scan_en stays free in the flow, so that its net is buffered and shift
# paths are repaired with the rest. Sign-off's modes hold it by case
# analysis.
unset_case_analysis [get_ports scan_en]

# ----------------------------------------------------------------------------
# Wire estimates
# ----------------------------------------------------------------------------
foreach {layer resistance capacitance} $layer_rc {
    set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
}
set_wire_rc -signal -resistance [lindex $signal_wire_rc 0] -capacitance [lindex $signal_wire_rc 1]
set_wire_rc -clock  -resistance [lindex $clock_wire_rc 0]  -capacitance [lindex $clock_wire_rc 1]
set_routing_layers -signal $min_layer-$max_layer -clock $clock_layer-$max_layer

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------
# Flops and clock gates keep their size until the clock tree is built.
# Resizing one re-estimates its whole unbuffered clock net (13,000 pins on
# CORE_CLK), which held repair_design for over an hour instead of a minute.
set_dont_use [concat $dont_use_cells $held_until_cts]

# conb_1 next to some cells breaks npc.2, so it keeps a site clear each
# side. and2_0 keeps one clear on its left, where an o21ai_0, o21ai_1 or
# a21boi_0 abutting it gave the 18 npc.2 markers of run 16.
set_placement_padding -masters $tie_cell -left 1 -right 1
set_placement_padding -masters $npc_cell -left 1
