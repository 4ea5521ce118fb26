# ============================================================================
# views.tcl
# Hand-off views of the finished block
# ============================================================================

source flow/config.tcl
set out_dir $build_dir/handoff
file mkdir $out_dir
set_thread_count $::env(FLOW_THREADS)

read_db $build_dir/final/slss_final.odb
set block [ord::get_db_block]

# Each timing view is written in a session of its own. With several corners
# loaded, the fast view took the slow clock-to-output and hid hold misses at
# the top.
set view $::env(VIEW)

# ============================================================================
# Abstract, netlist, constraints and pin order
# ============================================================================
if {$view eq "abstract"} {

    # The notch keeps its obstruction on every layer, so the abstract covers
    # the bounding box with the notch blocked for the top's router.
    write_abstract_lef -bloat_occupied_layers $out_dir/$design_top.lef

    set physical_only {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[regexp {__(fill|tapvpwrvgnd|decap)} [$master getName]]} {
                lappend physical_only [$master getName]
            }
        }
    }
    write_verilog -remove_cells $physical_only $out_dir/$design_top.v

    foreach mode {func shift} {
        file copy -force constraints/slss_$mode.sdc $out_dir/slss_$mode.sdc
    }

    # Pin order
    # Signal pins only, each on its edge in order. Horizontal-layer pins sit
    # on upright edges and vertical-layer pins on level ones. An edge inside
    # the bounding box is one of the notch's.
    set die [$block getDieArea]
    set pins {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
                set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
                set layer [[$box getTechLayer] getName]
                if {[[$box getTechLayer] getDirection] eq "HORIZONTAL"} {
                    if {[$box xMin] == [$die xMin]} {
                        set edge west
                    } elseif {[$box xMax] == [$die xMax]} {
                        set edge east
                    } else {
                        set edge notch_vertical
                    }
                    lappend pins [list $edge $y $x $layer [$bterm getName]]
                } else {
                    if {[$box yMin] == [$die yMin]} {
                        set edge south
                    } elseif {[$box yMax] == [$die yMax]} {
                        set edge north
                    } else {
                        set edge notch_horizontal
                    }
                    lappend pins [list $edge $x $y $layer [$bterm getName]]
                }
            }
        }
    }
    set order [open $out_dir/${design_top}_pins.txt w]
    puts $order [format "%-18s %10s %10s  %-6s %s" edge along_um across_um layer pin]
    foreach pin [lsort -index 0 [lsort -real -index 1 $pins]] {
        puts $order [format "%-18s %10.3f %10.3f  %-6s %s" {*}$pin]
    }
    close $order
    exit
}

# ============================================================================
# Parasitics and timing model of one corner
# ============================================================================
set corners [dict create \
    slow    [list ss_100C_1v60 $slow_lib    max] \
    typical [list tt_025C_1v80 $typical_lib nom] \
    fast    [list ff_n40C_1v95 $fast_lib    min]]
lassign [dict get $corners $view] corner_name cell_lib rc

read_liberty $cell_lib
foreach sram_lib $sram_libs {
    read_liberty $sram_lib
}

define_process_corner -ext_model_index 0 $rc
extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rc.calibre
write_spef $out_dir/${design_top}_$corner_name.spef
read_spef $out_dir/${design_top}_$corner_name.spef

# The model is written from the functional SDC less its driving cell,
# because the driver of the clock port would be counted into every arc.
set source [open constraints/slss_func.sdc]
set lines [split [read $source] \n]
close $source
set model_sdc [file join [file dirname $out_dir] final model_$view.sdc]
set sink [open $model_sdc w]
puts $sink [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}] \n]
close $sink

set ::clock_tree_built 1
read_sdc $model_sdc
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${design_top}_$corner_name -cell_name $design_top \
    $out_dir/${design_top}_$corner_name.lib
file delete $model_sdc
