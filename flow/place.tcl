# ============================================================================
# place.tcl
# Repair, detailed placement and placed timing
# ============================================================================

source flow/config.tcl
set out_dir $build_dir/place
file mkdir $out_dir
set_thread_count $place_threads

read_db $build_dir/global/slss_global.odb
source flow/place_setup.tcl

# ----------------------------------------------------------------------------
# Repair and legalization
# ----------------------------------------------------------------------------
# Port buffers
# Every switching port gets a buffer of its own beside its pin, as sign-off
# asks. The receive lanes are left out: the clock-tree stage puts a delay
# cell of the receive clock's family between each lane pin and its two
# capture flops, which centres the capture window. Clock ports are left out
# by the resizer, and test_mode, which is under case analysis, gets its
# buffer in the clock-tree stage.
set rx_lanes {}
foreach prefix {rxa rxb} {
    lappend rx_lanes [get_nets ${prefix}_frame]
    for {set bit 0} {$bit < 12} {incr bit} {
        lappend rx_lanes [get_nets "${prefix}_data\[$bit\]"]
    }
}
# The lanes stay untouched through the repairs below too: with a wire
# length bound, repair_design buffered a lane whose flops were still far
# from its pin, and the clock-tree stage found a buffer where it looks for
# the capture flops (run 23, first start).
set_dont_touch $rx_lanes
buffer_ports -inputs -outputs -buffer_cell sky130_fd_sc_hd__buf_4

# SRAM read buffers
# Each SRAM output drives one buffer just outside the macro edge by its pin,
# because the read data has half a cycle and the macro drives at most
# 27.6 fF at the slow corner (20 outputs were over it after run 18's ECO).
set sram_output_buffer sky130_fd_sc_hd__buf_4
set sram_output_offset 6.0
set read_register_reach 60.0
set read_buffers 0
set beside 0
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set x_min [ord::dbu_to_microns [$box xMin]]
    set x_max [ord::dbu_to_microns [$box xMax]]
    set y_min [ord::dbu_to_microns [$box yMin]]
    set y_max [ord::dbu_to_microns [$box yMax]]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isOutputSignal] || $net eq "NULL" || [llength [$net getITerms]] < 2} {
            continue
        }
        lassign [$iterm getAvgXY] found x y
        set x [ord::dbu_to_microns $x]
        set y [ord::dbu_to_microns $y]
        set edges [list [expr {$x - $x_min}] west [expr {$x_max - $x}] east \
                        [expr {$y - $y_min}] south [expr {$y_max - $y}] north]
        switch [lindex [lsort -real -stride 2 -index 0 $edges] 1] {
            west  { set place [list [expr {$x_min - $sram_output_offset}] $y] }
            east  { set place [list [expr {$x_max + $sram_output_offset}] $y] }
            south { set place [list $x [expr {$y_min - $sram_output_offset}]] }
            north { set place [list $x [expr {$y_max + $sram_output_offset}]] }
        }
        set loads [lmap load [$net getITerms] {
            if {[$load isInputSignal]} {
                get_pins "[[$load getInst] getName]/[[$load getMTerm] getName]"
            } else continue
        }]
        # A read register that global placement held beside the pin is
        # the one cell there already.
        set load_iterms [lmap load [$net getITerms] {
            if {[$load isInputSignal]} { set load } else continue
        }]
        if {[llength $load_iterms] == 1} {
            lassign [[[lindex $load_iterms 0] getInst] getLocation] load_x load_y
            set distance [expr {abs([ord::dbu_to_microns $load_x] - $x) + abs([ord::dbu_to_microns $load_y] - $y)}]
            if {$distance <= $read_register_reach} {
                incr beside
                continue
            }
        }
        insert_buffer -buffer_cell $sram_output_buffer -net [get_nets [$net getName]] -load_pins $loads \
            -location $place -buffer_name sram_read_buffer -net_name sram_read
        incr read_buffers
    }
}
puts "place: $read_buffers SRAM read buffers, $beside outputs with their register beside the pin"

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# The groups are made once the port and SRAM read buffers stand, so that
# their cover counts those buffers too (run 30 made them in global
# placement and left 84 read buffers beside the peer SRAMs out of reach).
source flow/spares.tcl

estimate_parasitics -placement
repair_design -max_wire_length $max_wire_length
repair_timing -setup -setup_margin $setup_margin -max_utilization $max_utilization
unset_dont_touch $rx_lanes
foreach lane $rx_lanes {
    if {[llength [get_pins -of_objects $lane]] != 2} {
        error "receive lane [get_full_name $lane] was buffered; its pin must drive its two capture flops"
    }
}
cover_repairs
detailed_placement
report_spares

# Mirroring, the checkpoint and the reports follow in a session of their
# own (flow/place_final.tcl).
write_db $out_dir/slss_place_legal.odb
