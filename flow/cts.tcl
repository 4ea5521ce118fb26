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

# An item is a clock load pin with its place (um) and input capacitance
# (pF), as {iterm x y cap}.
set pin_caps {}

proc item {iterm} {
    global pin_caps
    set key "[[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]"
    if {![dict exists $pin_caps $key]} {
        dict set pin_caps $key [get_property [lindex [get_lib_pins */$key] 0] capacitance]
    }
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
    }
    return [list $iterm [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [dict get $pin_caps $key]]
}

proc load_items {net} {
    return [lmap iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {item $iterm} else continue
    }]
}

proc middle {items} {
    set count [llength $items]
    set x [expr {[tcl::mathop::+ {*}[lmap item $items {lindex $item 1}]] / $count}]
    set y [expr {[tcl::mathop::+ {*}[lmap item $items {lindex $item 2}]] / $count}]
    return [list $x $y]
}

# Pin capacitance plus wire. The wire is the half perimeter for two pins and
# grows with the square root of the pin count over an area, as a Steiner
# tree does.
proc group_load {items} {
    global wire_cap
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set length [expr {max($width + $height, sqrt([llength $items] * $width * $height))}]
    return [expr {[tcl::mathop::+ {*}[lmap item $items {lindex $item 3}]] + $wire_cap * $length}]
}

# Halves items at the median of the longer side until each group has at
# most count items and a load of at most limit pF. A group of pair items or
# fewer stays together whatever its load, so that a level of branches has
# fewer items than the last.
proc split_items {items count limit {pair 2} {anchor {}}} {
    if {[llength $items] <= $pair || ([llength $items] <= $count && [group_load [concat $items $anchor]] <= $limit)} {
        return [list $items]
    }
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set order [lsort -real -indices [expr {$width >= $height ? $xs : $ys}]]
    set half [expr {[llength $items] / 2}]
    set lower [lmap i [lrange $order 0 [expr {$half - 1}]] {lindex $items $i}]
    set upper [lmap i [lrange $order $half end] {lindex $items $i}]
    return [concat [split_items $lower $count $limit $pair $anchor] [split_items $upper $count $limit $pair $anchor]]
}

# Moves the pins of items from net to a new buffer of cell, placed at their
# middle unless a location is given, and returns the buffer's input item.
# The output net takes a suffix, because a net and an instance of one name
# make the written Verilog unreadable.
proc buffer_items {cell net items name {location {}}} {
    set block [ord::get_db_block]
    if {$location eq ""} {
        set location [middle $items]
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
    set output [odb::dbNet_create $block ${name}_clock]
    $output setSigType CLOCK
    foreach item $items {
        set iterm [lindex $item 0]
        $iterm disconnect
        $iterm connect $output
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    $buffer setLocation {*}[lmap value $location {ord::microns_to_dbu $value}]
    $buffer setPlacementStatus PLACED
    return [item [$buffer findITerm A]]
}

proc buffer_level {cell net items count limit name} {
    set level {}
    set index 0
    foreach group [split_items $items $count $limit] {
        lappend level [buffer_items $cell $net $group ${name}_$index]
        incr index
    }
    return $level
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
# One levelled tree from the mux at the clock pin. Registers and SRAM clock
# pins are grouped into leaves, and the leaves into levels of branches by
# halving at the median, until few enough groups remain for a spoke each
# from a row beside the mux. A clock gate gets levels of its own, and joins
# the root's levels where the branches have as many stages below them as
# the gate, so that every register is the same number of stages from the
# pin. Each stage's load is capped, because at the slow corner a slow edge
# costs more than a further level.
set core_mux_cell      sky130_fd_sc_hd__mux2_8
set core_gate_cell     sky130_fd_sc_hd__sdlclkp_4
set core_mux_inset     4.0
set test_mode_buffer   sky130_fd_sc_hd__buf_8
set leaf_cell          sky130_fd_sc_hd__clkbuf_8
set branch_cell        sky130_fd_sc_hd__clkbuf_16
set leaf_size          24
set leaf_load          0.09
set branch_fanout      12
set branch_load        0.20
set gate_load          0.05
set gate_height        3
set spoke_count        24
set spoke_load         0.40
set wire_cap           [lindex $layer_rc [expr {[lsearch $layer_rc $clock_layer] + 2}]]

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

set core_gates [lmap iterm [$core_root getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [$inst findITerm GCLK] ne "NULL"} {set inst} else continue
}]

# Gates below the core gates and the receive gates sit among their own sinks
# and get a tree from the tree builder.
foreach gate [concat [gates_below_all $core_gates] $rx_gates] {
    set sinks [lmap iterm [[output_net $gate] getITerms] {
        if {[$iterm isInputSignal]} {$iterm getInst} else continue
    }]
    replace_cell [$gate getName] $core_gate_cell
    place_inst -name [$gate getName] -location [centre $sinks] -status PLACED
    lappend gated_nets [output_net $gate]
}

# ----------------------------------------------------------------------------
# Gated subtrees
# ----------------------------------------------------------------------------
# A gate drives its registers directly when they make one light leaf, and
# levels of its own otherwise. Its height is the number of stages from its
# clock pin to its registers. A gate whose registers are too many or too
# spread for gate_height stages is cloned for each group at that height,
# which keeps the ring and window gates as shallow as the free registers.
# A clone takes the gate's enables and clock, so its registers see the same
# gated clock.
proc clone_gate {gate name} {
    set block [ord::get_db_block]
    set clone [odb::dbInst_create $block [$gate getMaster] $name]
    foreach iterm [$gate getITerms] {
        if {[$iterm isInputSignal]} {
            [$clone findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
        }
    }
    set output [odb::dbNet_create $block ${name}_clock]
    $output setSigType CLOCK
    [$clone findITerm GCLK] connect $output
    return $clone
}

set joiners {}
set index 0
foreach gate $core_gates {
    replace_cell [$gate getName] $core_gate_cell
    set net    [output_net $gate]
    set items  [load_items $net]
    set height 1
    set count  $leaf_size
    while {$height < $gate_height && [llength [split_items $items $count $gate_load]] > 1} {
        if {$height == 1} {
            set items [buffer_level $leaf_cell $net $items $leaf_size $leaf_load core_gate_${index}_leaf]
        } else {
            set items [buffer_level $branch_cell $net $items $branch_fanout $branch_load \
                core_gate_${index}_branch_$height]
        }
        set count $branch_fanout
        incr height
    }
    set clones 0
    foreach group [split_items $items $count $gate_load 1] {
        set clone $gate
        if {$clones > 0} {
            set clone [clone_gate $gate "[$gate getName]_$clones"]
            foreach item $group {
                [lindex $item 0] disconnect
                [lindex $item 0] connect [output_net $clone]
            }
        }
        place_inst -name [$clone getName] -location [middle $group] -status PLACED
        dict lappend joiners $height [item [$clone findITerm CLK]]
        incr clones
    }
    incr index
}

# ----------------------------------------------------------------------------
# Root levels
# ----------------------------------------------------------------------------
# The spokes' loads count the wire from the pin, so that a near group takes
# more items than a far one and the spokes switch at about the same time.
set spoke_place [list $mux_x [expr {$mux_y + 10.0}]]
set items [lmap item [load_items $core_root] {
    if {[[[lindex $item 0] getInst] findITerm GCLK] eq "NULL"} {set item} else continue
}]
set items  [buffer_level $leaf_cell $core_root $items $leaf_size $leaf_load core_leaf]
set height 1
while {1} {
    if {[dict exists $joiners $height]} {
        lappend items {*}[dict get $joiners $height]
        dict unset joiners $height
    }
    set groups [split_items $items $branch_fanout $spoke_load 1 [list [list "" {*}$spoke_place 0.0]]]
    puts "core_clk height $height: [llength $items] items in [llength $groups] groups"
    if {[dict size $joiners] == 0 && [llength $groups] <= $spoke_count} {
        break
    }
    set items [buffer_level $branch_cell $core_root $items $branch_fanout $branch_load core_branch_$height]
    incr height
}

# The top groups are driven from a row of spokes beside the mux.
set index 0
foreach group $groups {
    buffer_items $branch_cell $core_root $group core_spoke_$index $spoke_place
    incr index
}

# ----------------------------------------------------------------------------
# Leaf delays
# ----------------------------------------------------------------------------
# The spokes and gates leave some leaves early. Each leaf whose registers
# switch more than leaf_spread before the latest register, at the slow
# corner with placement parasitics, gets the longest delay cell ahead of it
# that neither makes it later than the latest nor overshoots by more than
# delay_overshoot. Delays are for a light load at the slow corner, and scale
# with the tree's cells to the fast corner.
set leaf_spread        0.45
set delay_overshoot    0.10
set delay_cells {
    sky130_fd_sc_hd__clkbuf_2          0.26
    sky130_fd_sc_hd__clkdlybuf4s15_1   0.44
    sky130_fd_sc_hd__clkdlybuf4s25_1   0.58
    sky130_fd_sc_hd__clkdlybuf4s50_1   0.91
}

proc arrival {pin} {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    return [sta::time_sta_ui [expr {[$path arrival] - [[$path start_path] arrival]}]]
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max
set leaf_arrivals {}
foreach pin [all_registers -clock CORE_CLK -edge_triggered -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    dict lappend leaf_arrivals [[[$iterm getNet] getFirstOutput] getInst] [arrival $pin]
}
set latest 0.0
dict for {leaf arrivals} $leaf_arrivals {
    set latest [expr {max($latest, [tcl::mathfunc::max {*}$arrivals])}]
}
set index 0
dict for {leaf arrivals} $leaf_arrivals {
    set need  [expr {$latest - $leaf_spread - [tcl::mathfunc::min {*}$arrivals]}]
    set room  [expr {$latest - [tcl::mathfunc::max {*}$arrivals]}]
    set chosen ""
    foreach {cell delay} $delay_cells {
        if {$delay <= $room && ($chosen eq "" || $delay <= $need + $delay_overshoot)} {
            set chosen $cell
        }
    }
    if {$need <= 0 || $chosen eq ""} {
        continue
    }
    set input [$leaf findITerm A]
    if {$input eq "NULL"} {
        set input [$leaf findITerm CLK]
    }
    set location [lmap value [$leaf getLocation] {ord::dbu_to_microns $value}]
    buffer_items $chosen [$input getNet] [list [item $input]] core_leaf_delay_$index $location
    incr index
}
puts "core_clk: $index leaf delays, latest register [format %.3f $latest] ns"
global_connect

# ============================================================================
# Local trees
# ============================================================================
# One run for each kind of tree, with its own clustering. The FIFO write
# sides drive sparse groups, the gates below them mostly dense arrays whose
# leaves can take more flops each.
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
if {[llength $gated_nets]} {
    build_trees $gated_nets 24 60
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
