# ============================================================================
# cts.tcl
# Clock trees and timing repair at both corners
# ============================================================================

source flow/config.tcl
set out_dir $build_dir/cts
file mkdir $out_dir
set_thread_count $::env(FLOW_THREADS)

# ----------------------------------------------------------------------------
# Read
# ----------------------------------------------------------------------------
read_db $build_dir/place/slss_place.odb
source flow/analysis.tcl
source flow/timing_reports.tcl
read_sdc constraints/slss_func.sdc
free_scan_enable

set_dont_use $dont_use_cells
set_placement_padding -masters $tie_cell -left 1 -right 1

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Tree building helpers
# ----------------------------------------------------------------------------
proc clock_mux {clock_port} {
    set loads [[[[ord::get_db_block] findBTerm $clock_port] getNet] getITerms]
    if {[llength $loads] != 1} {
        error "$clock_port drives [llength $loads] pins, expected its clock mux alone"
    }
    return [[lindex $loads 0] getInst]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
}

proc sta_pin {iterm} {
    return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc centre {insts} {
    set x 0.0
    set y 0.0
    foreach inst $insts {
        lassign [$inst getLocation] inst_x inst_y
        set x [expr {$x + $inst_x}]
        set y [expr {$y + $inst_y}]
    }
    set count [llength $insts]
    return [list [ord::dbu_to_microns [expr {round($x / $count)}]] [ord::dbu_to_microns [expr {round($y / $count)}]]]
}

# Puts a buffer of the given cell between net and the pins of insts on it,
# at their centre unless a location is given, and returns the buffer.
proc drive {cell net insts name {location {}}} {
    if {$location eq ""} {
        set location [centre $insts]
    }
    set pins {}
    foreach inst $insts {
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] eq $net && [$iterm isInputSignal]} {
                lappend pins [sta_pin $iterm]
            }
        }
    }
    set buffer [insert_buffer -buffer_cell $cell -net [get_nets [$net getName]] -load_pins $pins \
        -location $location -buffer_name $name -net_name $name]
    return [sta::sta_to_db_inst $buffer]
}

# Splits insts into compact groups of at most size by halving along the
# longer side at the median, and also halves a group wider than span um
# while it holds more than floor insts.
proc bisect {insts size {span 0} {floor 0}} {
    set xs [lmap inst $insts {lindex [$inst getLocation] 0}]
    set ys [lmap inst $insts {lindex [$inst getLocation] 1}]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set wide [expr {$span > 0 && max($width, $height) > [ord::microns_to_dbu $span] && [llength $insts] > $floor}]
    if {[llength $insts] <= $size && !$wide} {
        return [list $insts]
    }
    set keys [expr {$width >= $height ? $xs : $ys}]
    set order [lsort -integer -indices $keys]
    set half [expr {[llength $insts] / 2}]
    set lower [lmap i [lrange $order 0 [expr {$half - 1}]] {lindex $insts $i}]
    set upper [lmap i [lrange $order $half end] {lindex $insts $i}]
    return [concat [bisect $lower $size $span $floor] [bisect $upper $size $span $floor]]
}

# Every clock gate below a clock net, nested gates included
proc gates_below_all {gates} {
    set found {}
    foreach gate $gates {
        lappend found {*}[gates_below [[$gate findITerm GCLK] getNet]]
    }
    return $found
}

proc gates_below {net} {
    set found {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [$inst findITerm GCLK] ne "NULL"} {
            lappend found $inst {*}[gates_below [[$inst findITerm GCLK] getNet]]
        }
    }
    return $found
}

# The tree builder takes cells of its own buffer list for a finished tree,
# and skips a net that one of them drives. Taps are therefore a size that the
# list leaves out.
set tap_cell         sky130_fd_sc_hd__clkbuf_16
set tree_buffers     {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8}
set rx_tap_nets      {}
set free_tap_nets    {}
set gated_nets       {}

# ============================================================================
# Receive clocks
# ============================================================================
# The 26 capture flops of a port hang on the clock mux through one cell for
# each edge, and every lane gets a delay cell of the same family. The clock
# then lands about 0.5 ns after the data at the slow corner, which centres
# the capture window, and the offset scales with the corner. The FIFO write
# side gets a tap and a tree.
set rx_mux_cell        sky130_fd_sc_hd__mux2_4
set rx_rise_buffer     sky130_fd_sc_hd__clkbuf_2
set rx_clock_inverter  sky130_fd_sc_hd__clkinv_2
set rx_lane_delay      sky130_fd_sc_hd__clkbuf_1
set rx_delay_x         14.0
set rx_column_x        22.0
set rx_column_pitch    22.0
set rx_mux_x           14.0
set rx_designed        {}
set rx_gates           {}
set rx_tap_places      {}

foreach {prefix clock_port} {rxa rxclk_a rxb rxclk_b} {
    set mux  [clock_mux $clock_port]
    set root [output_net $mux]

    # Capture flops and the inverted branch
    set lanes [list ${prefix}_frame]
    for {set bit 0} {$bit < 12} {incr bit} {
        lappend lanes "${prefix}_data\[$bit\]"
    }
    set rise_flops {}
    set fall_flops {}
    set inverter ""
    foreach lane $lanes {
        foreach iterm [[[$block findBTerm $lane] getNet] getITerms] {
            set flop [$iterm getInst]
            set clock_net [[$flop findITerm CLK] getNet]
            if {$clock_net eq $root} {
                lappend rise_flops $flop
            } else {
                lappend fall_flops $flop
                set inverter [[$clock_net getFirstOutput] getInst]
            }
        }
    }
    if {[llength $rise_flops] != 13 || [llength $fall_flops] != 13 || $inverter eq ""} {
        error "$prefix: found [llength $rise_flops] rising and [llength $fall_flops] falling capture flops"
    }
    if {[[$inverter findITerm A] getNet] ne $root} {
        error "$prefix: clock inverter [$inverter getName] is not fed by the mux"
    }
    set fifo_flops {}
    foreach iterm [$root getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && $inst ne $inverter && $inst ni $rise_flops} {
            lappend fifo_flops $inst
        }
    }

    # Each lane's two flops stand in a column beside its own pin, so that
    # every lane has the same short run from the pin. The mux stands beside
    # the clock pin, which is in the middle of the lanes.
    foreach lane $lanes {
        set pin_box [[$block findBTerm $lane] getBBox]
        set pin_y [ord::dbu_to_microns [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
        set column $rx_column_x
        foreach iterm [[[$block findBTerm $lane] getNet] getITerms] {
            place_inst -name [[$iterm getInst] getName] -location [list $column $pin_y] -status PLACED
            set column [expr {$column + $rx_column_pitch}]
        }
    }
    set pin_box [[$block findBTerm $clock_port] getBBox]
    set clock_y [ord::dbu_to_microns [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
    replace_cell [$mux getName] $rx_mux_cell
    place_inst -name [$mux getName] -location [list $rx_mux_x $clock_y] -status PLACED

    # Capture branch
    set rise_buffer [drive $rx_rise_buffer $root $rise_flops ${prefix}_rise_clock]
    replace_cell [$inverter getName] $rx_clock_inverter
    place_inst -name [$inverter getName] -location [centre $fall_flops] -status PLACED
    lappend rx_designed $rise_buffer $inverter

    # Lane delay cells, one per lane between its pin and its flops
    foreach lane $lanes {
        set loads [[[$block findBTerm $lane] getNet] getITerms]
        set pin_box [[$block findBTerm $lane] getBBox]
        set pin_y [ord::dbu_to_microns [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
        set delay [insert_buffer -buffer_cell $rx_lane_delay -net [get_nets $lane] \
            -load_pins [lmap iterm $loads {sta_pin $iterm}] \
            -location [list $rx_delay_x $pin_y] \
            -buffer_name ${prefix}_lane_delay -net_name ${prefix}_lane]
        lappend rx_designed [sta::sta_to_db_inst $delay]
    }

    # FIFO write side, with its tap beside the mux so that the mux sees a
    # short load whatever the distance to the FIFO
    set fifo_tap [drive $tap_cell $root $fifo_flops ${prefix}_fifo_tap [list [expr {$rx_mux_x + 6.0}] $clock_y]]
    dict set rx_tap_places $fifo_tap [list [expr {$rx_mux_x + 6.0}] $clock_y]
    lappend rx_tap_nets [output_net $fifo_tap]
    lappend rx_gates {*}[gates_below [lindex $rx_tap_nets end]]
}

# ============================================================================
# Core clock
# ============================================================================
# The mux sits at the clock pin. The free registers are spread over the
# whole L, so they hang on a driver, levels of branches and one tap for each
# region, with a small local tree below each tap. Every clock gate roots a
# tree of its own.
set core_mux_cell      sky130_fd_sc_hd__mux2_8
set core_gate_cell     sky130_fd_sc_hd__sdlclkp_4
set core_mux_inset     4.0
set test_mode_buffer   sky130_fd_sc_hd__buf_8
set region_size        60
set region_span        450.0
set region_floor       20
set branch_fanout      6
set large_gate_size    500

# Buffers the pins of insts on net through a driver and levels of branches
# down to one tap for each region. A region holds at most region_size insts
# and is split further while it is wider than region_span um, down to
# region_floor insts, so that sparse parts get small local trees. The
# joiners (small clock gates) hang beside the taps on the lowest branches.
proc distribute {net insts name {joiners {}}} {
    global tap_cell free_tap_nets branch_fanout region_size region_span region_floor
    set driver_cell [drive $tap_cell $net [concat $insts $joiners] ${name}_drive]
    set driver [output_net $driver_cell]
    set level $joiners
    set index 0
    foreach group [bisect $insts $region_size $region_span $region_floor] {
        set tap [drive $tap_cell $driver $group ${name}_tap_$index]
        lappend level $tap
        lappend free_tap_nets [output_net $tap]
        incr index
    }
    puts "$name: [llength $insts] registers on [llength $level] taps and gates"
    set depth 0
    while {[llength $level] > $branch_fanout} {
        set upper {}
        set index 0
        foreach group [bisect $level $branch_fanout] {
            lappend upper [drive $tap_cell $driver $group ${name}_branch_${depth}_$index]
            incr index
        }
        set level $upper
        incr depth
    }
    place_inst -name [$driver_cell getName] -location [centre $level] -status PLACED
}

set core_mux  [clock_mux core_clk]
set core_root [output_net $core_mux]
set pin_box   [[$block findBTerm core_clk] getBBox]
set mux_x     [ord::dbu_to_microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
set mux_y     [expr {[ord::dbu_to_microns [$pin_box yMax]] + $core_mux_inset}]
replace_cell [$core_mux getName] $core_mux_cell
place_inst -name [$core_mux getName] -location [list $mux_x $mux_y] -status PLACED

# test_mode selects every clock mux and reset bypass across the die. Its
# case analysis keeps the resizer off the net, so it gets a buffer here.
set pin_box [[$block findBTerm test_mode] getBBox]
insert_buffer -buffer_cell $test_mode_buffer -net [get_nets test_mode] -buffer_name test_mode_buffer -location [list \
    [ord::dbu_to_microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]] \
    [expr {[ord::dbu_to_microns [$pin_box yMax]] + $core_mux_inset}]]

# The SRAM clock pins come off the root while the trees are built and join
# the register tree afterwards, so that they switch with the flops.
set sram_clock_pins {}
set core_flops {}
set core_gates {}
foreach iterm [$core_root getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal]} {
        continue
    } elseif {[[$inst getMaster] isBlock]} {
        lappend sram_clock_pins $iterm
    } elseif {[$inst findITerm GCLK] ne "NULL"} {
        lappend core_gates $inst
    } else {
        lappend core_flops $inst
    }
}
foreach iterm $sram_clock_pins {
    $iterm disconnect
}

# Each gate sits among its own sinks and roots a tree of its own.
foreach gate [concat $core_gates [gates_below_all $core_gates] $rx_gates] {
    set sinks [lmap iterm [[output_net $gate] getITerms] {
        if {[$iterm isInputSignal]} {$iterm getInst} else continue
    }]
    replace_cell [$gate getName] $core_gate_cell
    place_inst -name [$gate getName] -location [centre $sinks] -status PLACED
    lappend gated_nets [output_net $gate]
}

# A small gate joins the lowest branches beside the taps, so that the gate
# and its shallow tree take about the time of a tap and its local tree. The
# gates with large arrays share a driver of their own on the mux, because
# their trees are about as deep as the branches and taps that the free
# registers pass.
set small_gates {}
set large_gates {}
foreach gate $core_gates {
    if {[llength [[output_net $gate] getITerms]] <= $large_gate_size} {
        lappend small_gates $gate
    } else {
        lappend large_gates $gate
    }
}
distribute $core_root $core_flops core_free $small_gates
if {[llength $large_gates]} {
    drive $tap_cell $core_root $large_gates core_gate_drive
}

# ============================================================================
# Local trees
# ============================================================================
# One run for each kind of tree, with its own clustering. The FIFO write
# sides and the free-register taps drive sparse groups, the gates mostly
# dense arrays whose leaves can take more flops each.
# The names go in as plain words, because the tree builder splits the
# string at spaces and a Tcl list would brace the escaped bus names.
proc build_trees {nets cluster_size cluster_diameter} {
    global tree_buffers
    clock_tree_synthesis -clk_nets [join [lmap net $nets {$net getName}] " "] -buf_list $tree_buffers \
        -sink_clustering_enable -sink_clustering_size $cluster_size -sink_clustering_max_diameter $cluster_diameter \
        -apply_ndr none -dont_use_dummy_load
    reset_cts_config
}

build_trees $rx_tap_nets   16 50

# The tree builder moves a root driver to the middle of its sinks. The FIFO
# taps go back beside their muxes.
dict for {tap place} $rx_tap_places {
    place_inst -name [$tap getName] -location $place -status PLACED
}
build_trees $free_tap_nets 20 60
build_trees $gated_nets    24 60

# SRAM clock pins get a leaf buffer each beside the macro, fed from the net
# that feeds the nearest free-register leaf.
set sram_clock_buffer sky130_fd_sc_hd__clkbuf_4
set leaf_drivers {}
foreach flop $core_flops {
    dict set leaf_drivers [[[[$flop findITerm CLK] getNet] getFirstOutput] getInst] 1
}
set index 0
foreach iterm $sram_clock_pins {
    lassign [$iterm getAvgXY] found pin_x pin_y
    set nearest ""
    set nearest_distance 0
    foreach driver [dict keys $leaf_drivers] {
        lassign [$driver getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$nearest eq "" || $distance < $nearest_distance} {
            set nearest $driver
            set nearest_distance $distance
        }
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $sram_clock_buffer] sram_clock_buffer_$index]
    set leaf [odb::dbNet_create $block sram_clock_$index]
    $leaf setSigType CLOCK
    [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
    [$buffer findITerm X] connect $leaf
    $iterm connect $leaf
    $buffer setLocation [expr {round($pin_x)}] [expr {round($pin_y)}]
    $buffer setPlacementStatus PLACED
    puts [format "%s/%s fed beside %s, %.0f um away" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
        [$nearest getName] [ord::dbu_to_microns $nearest_distance]]
    incr index
}

# The designed receive cells keep their size through repair.
foreach inst $rx_designed {
    $inst setDoNotTouch 1
}

# ============================================================================
# Legalize and judge the trees
# ============================================================================
detailed_placement
set ::clock_tree_built 1
read_sdc constraints/slss_func.sdc
free_scan_enable
estimate_parasitics -placement

report_cts -out_file $out_dir/slss_cts_tree.rpt
report_capture_window $out_dir/slss_cts_capture_tree.rpt
report_stage_summary $out_dir/slss_cts_summary_tree.txt "clock trees, before repair"

# ============================================================================
# Repair
# ============================================================================
# Functional mode, with scan_en free so that its net is buffered and the
# shift paths inside each domain are timed on the domain clocks. Shift mode
# follows in a session of its own, because the port delays of one mode
# can't be replaced by the other's once they hang on a reference pin.
set hold_margin    0.10
set setup_margin   0.0
repair_design -max_utilization $max_utilization
repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin \
    -max_utilization $max_utilization
detailed_placement
optimize_mirroring
check_placement -verbose

# ----------------------------------------------------------------------------
# Checkpoint and reports
# ----------------------------------------------------------------------------
write_db $out_dir/slss_cts_func.odb

estimate_parasitics -placement
foreach corner {slow fast} {
    report_clock_latency -scenes $corner > $out_dir/slss_cts_latency_$corner.rpt
    report_clock_skew -scenes $corner > $out_dir/slss_cts_skew_$corner.rpt
}
report_capture_window $out_dir/slss_cts_capture.rpt
report_stage_summary $out_dir/slss_cts_summary.txt "clock trees, functional mode after repair"
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $out_dir/slss_cts_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $out_dir/slss_cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/slss_cts_electrical.rpt
report_design_area
