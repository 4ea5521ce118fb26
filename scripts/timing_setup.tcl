# ============================================================================
# timing_setup.tcl
# Timing session at one corner for the own checks
# ============================================================================

# Sourced after flow/config.tcl by a script that defines its own fail proc.
# Reads DATABASE, CORNER, OUT_DIR, SPEF and SDC from the environment.

proc ns {seconds} {
    return [sta::time_sta_ui $seconds]
}

foreach name {DATABASE CORNER OUT_DIR} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
set database $::env(DATABASE)
set corner   $::env(CORNER)
set out_dir  $::env(OUT_DIR)
set spef     [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
set sdc      [expr {[info exists ::env(SDC)] && $::env(SDC) ne "" ? $::env(SDC) : "constraints/slss_func.sdc"}]

# ============================================================================
# Session
# ============================================================================
switch $corner {
    slow    { set cell_lib $slow_lib }
    fast    { set cell_lib $fast_lib }
    default { fail "CORNER must be slow or fast, not $corner" }
}
foreach file [concat $database $cell_lib $sram_libs $sdc] {
    if {![file exists $file]} {
        fail "$file not found"
    }
}
file mkdir $out_dir

read_db $database
read_liberty $cell_lib
foreach lib $sram_libs {
    read_liberty $lib
}

set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$spef ne ""} {
    if {![file exists $spef]} {
        fail "$spef not found"
    }
    read_spef $spef
    set parasitics "read from $spef"
} elseif {$routed} {
    set rc [dict get {slow max fast min} $corner]
    define_process_corner -ext_model_index 0 $rc
    extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rc.calibre
    # The extraction is written out and read back: left in the database only,
    # it reached no timing, and run 16's routed reports came out with no wire
    # load (CORE_CLK insertion 2.08 ns where sign-off found 3.39 ns).
    write_spef $out_dir/extracted_$corner.spef
    read_spef $out_dir/extracted_$corner.spef
    set parasitics "extracted with the kit's $rc rules"
} else {
    foreach {layer resistance capacitance} $layer_rc {
        set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
    }
    set_wire_rc -signal -resistance [lindex $signal_wire_rc 0] -capacitance [lindex $signal_wire_rc 1]
    set_wire_rc -clock  -resistance [lindex $clock_wire_rc 0]  -capacitance [lindex $clock_wire_rc 1]
    estimate_parasitics -placement
    set parasitics "estimated from placement with the flow's fitted wire RC"
}
