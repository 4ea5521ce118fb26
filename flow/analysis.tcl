# ============================================================================
# analysis.tcl
# Analysis corners, wire RC and scan enable
# ============================================================================

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# The SRAMs have a typical view only, so it serves both corners. The SDC
# derates it by 10%.
define_corners slow fast
foreach corner {slow fast} cell_lib [list $slow_lib $fast_lib] {
    read_liberty -corner $corner $cell_lib
    foreach sram_lib $sram_libs {
        read_liberty -corner $corner $sram_lib
    }
}

# ----------------------------------------------------------------------------
# Wire RC
# ----------------------------------------------------------------------------
# The slow corner takes the max rules as config.tcl gives them. The min
# rules have about 0.56 of their resistance and 0.85 of their capacitance
# at pitch spacing, which gives the fast corner.
set fast_rc_scale {0.56 0.85}

foreach {layer resistance capacitance} $layer_rc {
    set_layer_rc -corner slow -layer $layer -resistance $resistance -capacitance $capacitance
    set_layer_rc -corner fast -layer $layer \
        -resistance  [expr {$resistance * [lindex $fast_rc_scale 0]}] \
        -capacitance [expr {$capacitance * [lindex $fast_rc_scale 1]}]
}
foreach corner {slow fast} scale [list {1.0 1.0} $fast_rc_scale] {
    foreach kind {signal clock} values [list $signal_wire_rc $clock_wire_rc] {
        set_wire_rc -corner $corner -$kind \
            -resistance  [expr {[lindex $values 0] * [lindex $scale 0]}] \
            -capacitance [expr {[lindex $values 1] * [lindex $scale 1]}]
    }
}
set_routing_layers -signal $min_layer-$max_layer -clock $clock_layer-$max_layer

# ----------------------------------------------------------------------------
# Scan enable in functional mode
# ----------------------------------------------------------------------------
# scan_en is left free in the flow, so that its net is buffered and the
# shift paths inside each domain get hold repair on the domain clocks. Its
# own paths to the scan flops are timed in shift mode only, because the
# functional mode holds it at 0.
proc free_scan_enable {} {
    unset_case_analysis [get_ports scan_en]
    set_false_path -from [get_ports scan_en]
}

# ----------------------------------------------------------------------------
# Antenna repair
# ----------------------------------------------------------------------------
# The test clock nets of the clock-tree stage are kept from repair, and a
# diode can't join a marked net (ODB-0373), so their mark is lifted while
# the diodes go in.
proc repair_antennas_designed {args} {
    set designed {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isDoNotTouch] && [string match test_clock_* [$net getName]]} {
            $net setDoNotTouch 0
            lappend designed $net
        }
    }
    repair_antennas {*}$args
    foreach net $designed {
        $net setDoNotTouch 1
    }
}
