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
set_placement_padding -masters $npc_cell -left 1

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
        set location [clear_of_macros [centre $insts]]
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

proc span {items} {
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    return [list [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
                 [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}

# Halves items at the median of the longer side until each group has at
# most count items, a load of at most limit pF and a half perimeter of at
# most diameter um. A group of pair items or fewer stays together whatever
# its load and size.
proc split_items {items count limit {pair 2} {anchor {}} {diameter 1e9}} {
    lassign [span $items] width height
    if {[llength $items] <= $pair || ([llength $items] <= $count && $width + $height <= $diameter
            && [group_load [concat $items $anchor]] <= $limit)} {
        return [list $items]
    }
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    set order [lsort -real -indices [expr {$width >= $height ? $xs : $ys}]]
    set half [expr {[llength $items] / 2}]
    set lower [lmap i [lrange $order 0 [expr {$half - 1}]] {lindex $items $i}]
    set upper [lmap i [lrange $order $half end] {lindex $items $i}]
    return [concat [split_items $lower $count $limit $pair $anchor $diameter] \
                   [split_items $upper $count $limit $pair $anchor $diameter]]
}

# A place that falls on a macro is moved just outside the macro's nearest
# edge. In run 26's tree the middles of groups on both sides of a ring SRAM
# fell on the SRAM, and legalization moved those buffers only after the
# arrivals had been balanced at their planned places: core_branch_3_18,
# planned at (2984, 291) on ring SRAM 3, stood 172 um east of it in the
# strip beside the SRAM, and its branch was the latest of the routed tree.
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
    }
}
set macro_moves 0
proc clear_of_macros {location} {
    global macro_boxes sram_clock_offset macro_moves
    lassign $location x y
    foreach box $macro_boxes {
        lassign $box x_min y_min x_max y_max
        if {$x <= $x_min || $x >= $x_max || $y <= $y_min || $y >= $y_max} {
            continue
        }
        set edges [list [expr {$x - $x_min}] west [expr {$x_max - $x}] east [expr {$y - $y_min}] south [expr {$y_max - $y}] north]
        switch [lindex [lsort -real -stride 2 -index 0 $edges] 1] {
            west  { set x [expr {$x_min - $sram_clock_offset}] }
            east  { set x [expr {$x_max + $sram_clock_offset}] }
            south { set y [expr {$y_min - $sram_clock_offset}] }
            north { set y [expr {$y_max + $sram_clock_offset}] }
        }
        incr macro_moves
    }
    return [list $x $y]
}

# Moves the pins of items from net to a new buffer of cell, placed at their
# middle (clear of the macros) unless a location is given, and returns the
# buffer's input item.
# The output net takes a suffix, because a net and an instance of one name
# make the written Verilog unreadable.
proc buffer_items {cell net items name {location {}}} {
    set block [ord::get_db_block]
    if {$location eq ""} {
        set location [clear_of_macros [middle $items]]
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

proc buffer_level {cell net items count limit name {diameter 1e9}} {
    set level {}
    set index 0
    foreach group [split_items $items $count $limit 1 {} $diameter] {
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
set rx_rise_buffer     sky130_fd_sc_hd__clkbuf_4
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

# ----------------------------------------------------------------------------
# Test clock to the receive muxes
# ----------------------------------------------------------------------------
# In shift mode TEST_CLK reaches the capture flops through the receive muxes,
# while the tester's budget for the lane pins counts from the core tree's
# mean arrival. The placement's repair buffered test_clk along the south and
# west edges in signal buffers, eight of them to the port A mux 2.4 mm away
# (1.32 ns at ff on run 31's placement, against a core tree mean of 1.28 ns),
# and the lane hold missed in shift mode. Two clkbuf_16 repeaters on the
# clock layers take their place, one beside the port buffer and one halfway
# to the farther mux, and are kept from repair like the lanes. On run 31's
# placement the worst lane hold in shift mode at ff went from -0.132 to
# +0.376 ns (placement estimate), with the functional lane margins unchanged.
set test_clock_cell sky130_fd_sc_hd__clkbuf_16
set test_port_buffer [[lindex [[[$block findBTerm test_clk] getNet] getITerms] 0] getInst]
set test_root [output_net $test_port_buffer]
set test_wire_buffers {}
set test_mux_pins {}
set pending [list $test_root]
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {__buf_\d+$} [[$inst getMaster] getName]]} {
            lappend test_wire_buffers $inst
            lappend pending [output_net $inst]
        } elseif {[string match "u_rx?_clock_mux/*" [$inst getName]]} {
            lappend test_mux_pins $iterm
        } elseif {$net ne $test_root} {
            error "test_clk buffer net [$net getName] drives [$inst getName]"
        }
    }
}
if {[llength $test_mux_pins] != 2} {
    error "test_clk reaches [llength $test_mux_pins] receive muxes, not 2"
}
foreach iterm $test_mux_pins {
    $iterm disconnect
    $iterm connect $test_root
}
foreach inst $test_wire_buffers {
    set net [output_net $inst]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
}

lassign [lmap value [$test_port_buffer getLocation] {ord::dbu_to_microns $value}] start_x start_y
set far_y  [tcl::mathfunc::max {*}[lmap iterm $test_mux_pins {lindex [item $iterm] 2}]]
set edge_x [expr {$rx_mux_x + 16.0}]
set half   [expr {($start_x - $edge_x + $far_y - $start_y) / 2.0}]
if {$half <= $start_x - $edge_x} {
    set place [list [expr {$start_x - $half}] [expr {$start_y + 14.0}]]
} else {
    set place [list $edge_x [expr {$start_y + $half - ($start_x - $edge_x)}]]
}
set repeater [buffer_items $test_clock_cell $test_root [lmap iterm $test_mux_pins {item $iterm}] \
    test_clock_repeater [clear_of_macros $place]]
buffer_items $test_clock_cell $test_root [list $repeater] test_clock_driver \
    [list $start_x [expr {$start_y + 14.0}]]
foreach name {test_clock_repeater test_clock_driver} {
    lappend rx_designed [$block findInst $name]
    [$block findNet ${name}_clock] setDoNotTouch 1
}
puts [format "test clock: %d wire buffers replaced, repeater at %.0f %.0f" \
    [llength $test_wire_buffers] {*}[clear_of_macros $place]]

# ============================================================================
# Core clock
# ============================================================================
# A designed tree from the mux at the clock pin. Registers are grouped into
# leaves of bounded size and diameter, each SRAM clock pin gets a leaf of its
# own beside the pin, and leaves are joined level by level into groups whose
# diameter grows by diameter_growth a level, so that a branch only ever
# joins near neighbours, until each region of the L has few enough groups
# for a spoke each from its hub, which a trunk from the mux feeds. A clock
# gate gets levels of its own, stands among its own registers, and joins the
# root's levels where the branches have as many stages below them as the
# gate. Arrivals are then balanced
# top down with delay cells. Each clkbuf_16 stage costs 0.3 to 1.0 ns at
# the slow corner with its load, so the levels are few and the loads capped.
set core_mux_cell      sky130_fd_sc_hd__mux2_8
set core_gate_cell     sky130_fd_sc_hd__sdlclkp_4
set core_mux_inset     4.0
set test_mode_buffer   sky130_fd_sc_hd__buf_8
set leaf_cell          sky130_fd_sc_hd__clkbuf_8
set branch_cell        sky130_fd_sc_hd__clkbuf_16
set leaf_size          24
set leaf_load          0.09
set leaf_diameter      100.0
set branch_fanout      12
set branch_load        0.20
set diameter_growth    4.0
# The top of the tree is a few trunks from the mux, one to the hub of each
# region of the L, and spokes from each hub to the branch groups of its
# region. Run 28's star of 47 spokes from one row beside the mux loaded the
# mux with every spoke (0.612 ns) and reached 2.8 mm in one wire, whose slew
# at ss (1.091 ns) needed a repeater after routing. On the same placement,
# eight regions with up to 16 spokes a hub drive the first branch level and
# balanced at 3.261 to 3.491 ns (derated, placement estimate). Four regions
# with 12 spokes kept a second branch level below the spokes (3.524 to 3.768
# ns), and sixteen regions loaded the mux with 16 trunks (3.344 to 3.590 ns).
# A hub drives up to 20 spokes. With 16, one region of run 31's placement,
# whose spare groups are made in the placement stage, had 17 spoke groups,
# and the whole tree took a second branch level (3.604 to 3.842 ns, against
# 3.241 to 3.541 ns with 20). Twenty clkbuf_16 inputs load the trunk's last
# stage with 0.15 pF, 0.03 pF more than sixteen.
# A region wider than region_span (half perimeter) is halved across its
# longer side. On run 35's placement the eight regions of equal count spanned
# 782 to 1,953 um in the west and 2,680 and 2,776 um in the east arm, whose
# spokes of up to 1,332 um (0.83 ns) set the latest register.
set trunk_count        8
set region_span        2000.0
set spokes_per_hub     20
set spoke_load         0.30
# A clone drives its registers directly, and sdlclkp_4 is the largest gate,
# so its group is lighter than a leaf's. With 0.05 pF, run 36's routed
# clones gave registers over the ECO's 0.22 ns clock slew limit at ss: 92
# took a buffer of their own, which moved the insertion from 3.377 to
# 3.604 ns derated, and 214 clone nets were left with sinks over it.
set gate_load          0.035
# Clock gates clone at the leaf level, each clone driving its registers.
# The peak detector's table gates have registers spread over the bank, and
# on run 36's placement cloning them at the second branch level gave 298
# clones, 798 items at that level and a third branch level (3.807 ns
# derated, against 3.525 ns here).
set gate_height        1
set gate_diameter      250.0
set sram_clock_offset  8.0
set wire_cap           $clock_wire_cap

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
# and each clone stands among its own group. A clone takes the gate's
# enables and clock, so its registers see the same gated clock.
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
    set net      [output_net $gate]
    set items    [load_items $net]
    set height   1
    set count    $leaf_size
    set diameter $leaf_diameter
    while {$height < $gate_height && [llength [split_items $items $count $gate_load 1 {} $gate_diameter]] > 1} {
        if {$height == 1} {
            set items [buffer_level $leaf_cell $net $items $leaf_size $leaf_load core_gate_${index}_leaf $leaf_diameter]
        } else {
            set items [buffer_level $branch_cell $net $items $branch_fanout $branch_load \
                core_gate_${index}_branch_$height $diameter]
        }
        set count $branch_fanout
        set diameter [expr {$diameter * $diameter_growth}]
        incr height
    }
    set clones 0
    foreach group [split_items $items $count $gate_load 1 {} $gate_diameter] {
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
# SRAM clock leaves
# ----------------------------------------------------------------------------
# Each SRAM clock pin has a leaf of its own, just outside the macro edge
# nearest the pin, so that the large pin load sits on a short wire.
set items {}
set sram_leaves {}
set index 0
foreach item [load_items $core_root] {
    set inst [[lindex $item 0] getInst]
    if {[$inst findITerm GCLK] ne "NULL"} {
        continue
    }
    if {![[$inst getMaster] isBlock]} {
        lappend items $item
        continue
    }
    lassign $item iterm x y
    set box [$inst getBBox]
    set x_min [ord::dbu_to_microns [$box xMin]]
    set x_max [ord::dbu_to_microns [$box xMax]]
    set y_min [ord::dbu_to_microns [$box yMin]]
    set y_max [ord::dbu_to_microns [$box yMax]]
    set edges [list [expr {$x - $x_min}] west [expr {$x_max - $x}] east [expr {$y - $y_min}] south [expr {$y_max - $y}] north]
    set nearest [lindex [lsort -real -stride 2 -index 0 $edges] 1]
    switch $nearest {
        west  { set place [list [expr {$x_min - $sram_clock_offset}] $y] }
        east  { set place [list [expr {$x_max + $sram_clock_offset}] $y] }
        south { set place [list $x [expr {$y_min - $sram_clock_offset}]] }
        north { set place [list $x [expr {$y_max + $sram_clock_offset}]] }
    }
    lappend sram_leaves [buffer_items $leaf_cell $core_root [list $item] core_sram_leaf_$index $place]
    incr index
}

# ----------------------------------------------------------------------------
# Root levels
# ----------------------------------------------------------------------------
# Repeater pitch. A clkbuf_16 at ss driving repeater_pitch of clock wire
# (0.35 ohm and 0.196 fF a micron, as extracted on run 28's routed tree)
# and a 0.05 pF end load reaches about 0.53 ns of slew at the far end,
# about half of the 1 ns limit, which leaves room for detours and diodes.
# Run 28's 2.8 mm spoke came to 1.091 ns. No tree net above the branch
# levels is longer than this pitch.
set repeater_pitch     1500.0

# The core is an L. A place in its notch moves to the nearer inner edge.
set die [$block getDieArea]
set outline [[$block getDieAreaPolygon] getPoints]
for {set point 0} {$point < [$outline size]} {incr point} {
    set x [[$outline get $point] getX]
    set y [[$outline get $point] getY]
    if {$x > [$die xMin] && $x < [$die xMax] && $y > [$die yMin] && $y < [$die yMax]} {
        set notch_x [expr {[ord::dbu_to_microns $x] - $core_margin}]
        set notch_y [expr {[ord::dbu_to_microns $y] - $core_margin}]
    }
}
if {![info exists notch_x]} {
    error "the die of $design_top has no notch"
}

proc inside_l {location} {
    global notch_x notch_y
    lassign $location x y
    if {$x > $notch_x && $y > $notch_y} {
        if {$x - $notch_x < $y - $notch_y} {
            set x [expr {$notch_x - 10.0}]
        } else {
            set y [expr {$notch_y - 10.0}]
        }
    }
    return [clear_of_macros [list $x $y]]
}

# The hub of a region stands where its farthest item is nearest, the
# middle of the items' extent in x + y and x - y.
proc hub_of {items} {
    set sums  [lmap item $items {expr {[lindex $item 1] + [lindex $item 2]}}]
    set diffs [lmap item $items {expr {[lindex $item 1] - [lindex $item 2]}}]
    set sum  [expr {([tcl::mathfunc::min {*}$sums] + [tcl::mathfunc::max {*}$sums]) / 2.0}]
    set diff [expr {([tcl::mathfunc::min {*}$diffs] + [tcl::mathfunc::max {*}$diffs]) / 2.0}]
    return [inside_l [list [expr {($sum + $diff) / 2.0}] [expr {($sum - $diff) / 2.0}]]]
}

proc reach {place items} {
    lassign $place x y
    return [tcl::mathfunc::max {*}[lmap item $items {
        expr {abs([lindex $item 1] - $x) + abs([lindex $item 2] - $y)}
    }]]
}

# Halves items at the middle of the longer side of their extent until no
# part is wider than span, as a half perimeter in um.
proc split_span {items span} {
    lassign [span $items] width height
    if {[llength $items] <= 1 || $width + $height <= $span} {
        return [list $items]
    }
    set index [expr {$width >= $height ? 1 : 2}]
    set values [lmap item $items {lindex $item $index}]
    set cut [expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2.0}]
    set lower {}
    set upper {}
    foreach item $items {
        if {[lindex $item $index] < $cut} {
            lappend lower $item
        } else {
            lappend upper $item
        }
    }
    return [concat [split_span $lower $span] [split_span $upper $span]]
}

# Items are split into trunk_count regions of equal count, each region into
# parts no wider than region_span, and each part's items into spoke groups
# whose load counts the wire from the hub.
proc plan_regions {items} {
    global trunk_count branch_fanout spoke_load region_span
    set plan {}
    set size [expr {int(ceil([llength $items] / double($trunk_count)))}]
    foreach region [split_items $items $size 1e9 1] {
        foreach part [split_span $region $region_span] {
            set hub [hub_of $part]
            lappend plan [list $hub [split_items $part $branch_fanout $spoke_load 1 [list [list "" {*}$hub 0.0]]]]
        }
    }
    return $plan
}

set items    [concat [buffer_level $leaf_cell $core_root $items $leaf_size $leaf_load core_leaf $leaf_diameter] $sram_leaves]
set height   1
set diameter [expr {$leaf_diameter * $diameter_growth}]
while {1} {
    if {[dict exists $joiners $height]} {
        lappend items {*}[dict get $joiners $height]
        dict unset joiners $height
    }
    set plan [plan_regions $items]
    set most [tcl::mathfunc::max {*}[lmap region $plan {llength [lindex $region 1]}]]
    puts "core_clk height $height: [llength $items] items, at most $most spoke groups a hub"
    if {[dict size $joiners] == 0 && $most <= $spokes_per_hub} {
        break
    }
    set items [buffer_level $branch_cell $core_root $items $branch_fanout $branch_load core_branch_$height $diameter]
    set diameter [expr {$diameter * $diameter_growth}]
    incr height
}

# Spokes and trunks
# Each trunk leaves a row beside the mux, runs north and then east or west
# to its hub, with a repeater at every repeater_pitch or less, evenly
# spaced. The last stage drives the hub's spokes, which stand beside it.
# The mux drives every trunk. Run 36 gave the eastern trunks a copy of the
# mux, which gained 0.03 ns at the clock-tree stage, but core_clk then met
# two cells and sign-off's port_buffers check failed on it.
set trunk_place [list $mux_x [expr {$mux_y + 10.0}]]
set region_index 0
foreach region $plan {
    lassign $region hub groups
    set spokes {}
    set index 0
    foreach group $groups {
        lappend spokes [buffer_items $branch_cell $core_root $group core_spoke_${region_index}_$index $hub]
        incr index
    }
    lassign $trunk_place start_x start_y
    lassign $hub hub_x hub_y
    set rise [expr {abs($hub_y - $start_y)}]
    set run  [expr {abs($hub_x - $start_x)}]
    set length [expr {$rise + $run}]
    set stages [expr {max(1, int(ceil($length / $repeater_pitch)))}]
    set loads $spokes
    for {set stage [expr {$stages - 1}]} {$stage >= 0} {incr stage -1} {
        set along [expr {$length * $stage / $stages}]
        if {$along <= $rise} {
            set place [list $start_x [expr {$start_y + ($hub_y >= $start_y ? $along : -$along)}]]
        } else {
            set place [list [expr {$start_x + ($hub_x >= $start_x ? 1 : -1) * ($along - $rise)}] $hub_y]
        }
        if {$stage > 0} {
            set place [inside_l $place]
        }
        set loads [list [buffer_items $branch_cell $core_root $loads core_trunk_${region_index}_$stage $place]]
    }
    puts [format "core_clk region %d: hub at %.0f %.0f, %d spokes reaching %.0f um, trunk %.0f um in %d stages" \
        $region_index $hub_x $hub_y [llength $groups] \
        [tcl::mathfunc::max {*}[lmap group $groups {reach $hub $group}]] $length $stages]
    incr region_index
}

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

# Registers on branch nets
# The tree builder now and then hangs a register on a net that also drives
# the next level's buffers. Far from the driver, such a register sees the
# branch's slow edge: u_fifo_a/overflow, 237 um from a clkbuf_8 that drove
# eight leaf buffers, had 153.67 ps at tt against 150 ps (run 21). Each
# register farther than stray_reach from the driver of such a net gets a
# leaf buffer of its own beside it.
set stray_reach 50.0
set stray_cell  sky130_fd_sc_hd__clkbuf_4
proc leaf_stray_registers {} {
    global tree_buffers stray_reach stray_cell
    set added 0
    foreach net [[ord::get_db_block] getNets] {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ni $tree_buffers} {
            continue
        }
        set buffers 0
        set registers {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set master [[$iterm getInst] getMaster]
            if {[$master getName] in $tree_buffers} {
                incr buffers
            } elseif {[string match "*__*df*" [$master getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
                lappend registers $iterm
            }
        }
        if {$buffers == 0} {
            continue
        }
        lassign [$driver getAvgXY] found driver_x driver_y
        foreach iterm $registers {
            lassign [$iterm getAvgXY] found x y
            if {[ord::dbu_to_microns [expr {abs($x - $driver_x) + abs($y - $driver_y)}]] > $stray_reach} {
                drive $stray_cell $net [list [$iterm getInst]] clock_stray_leaf_$added \
                    [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
                incr added
            }
        }
    }
    puts "local trees: $added registers on branch nets given leaf buffers"
}
leaf_stray_registers

# ============================================================================
# Balance the core tree
# ============================================================================
# Top down from the mux, every subtree whose latest register switches more
# than balance_tolerance before the latest register of the first pass gets
# delay cells ahead of it for the difference. One timing snapshot serves a
# whole pass, because a delay ahead of a subtree moves it as one. Delays
# are as measured in run 19 at the slow corner on a light load, and the
# later passes take up what the first missed. The target is the latest
# register of the first pass, or of a later one if that is earlier, so
# that an overshoot does not raise everything else. Delay cells of the
# clock family track the buffers across corners.
# A delay cell never passes the target, and delayed subtrees aim
# balance_margin under the latest register. In run 35 a leaf's clkbuf_2
# passed the target by 0.02 ns and set the insertion, and after routing the
# delayed subtrees under the peer SRAMs read 0.15 to 0.24 ns later than this
# estimate, where the east arm's latest registers read at most 0.05 ns later.
set balance_tolerance  0.08
set balance_passes     3
set delay_overshoot    0.0
set balance_margin     0.12
set delay_cells {
    sky130_fd_sc_hd__clkdlybuf4s50_1   0.95
    sky130_fd_sc_hd__clkdlybuf4s25_1   0.62
    sky130_fd_sc_hd__clkdlybuf4s15_1   0.45
    sky130_fd_sc_hd__clkbuf_1          0.32
    sky130_fd_sc_hd__clkbuf_2          0.25
}

proc arrival {pin} {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path eq "NULL"} {
        return ""
    }
    return [sta::time_sta_ui [expr {[$path arrival] - [[$path start_path] arrival]}]]
}

proc latest_below {net} {
    global sink_arrivals latest_memo
    if {[dict exists $latest_memo $net]} {
        return [dict get $latest_memo $net]
    }
    set latest ""
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set value [child_latest $iterm]
        if {$value ne "" && ($latest eq "" || $value > $latest)} {
            set latest $value
        }
    }
    dict set latest_memo $net $latest
    return $latest
}

proc child_latest {iterm} {
    global sink_arrivals
    if {[dict exists $sink_arrivals $iterm]} {
        return [dict get $sink_arrivals $iterm]
    }
    set inst [$iterm getInst]
    if {![regexp {__(clkbuf|clkdlybuf4s[0-9]+|clkinv|sdlclkp|dlclkp|buf|inv|mux2)_} [[$inst getMaster] getName]]} {
        return ""
    }
    set output [output_net $inst]
    if {$output eq "" || $output eq "NULL"} {
        return ""
    }
    return [latest_below $output]
}

proc delay_chain {net iterm amount name} {
    global delay_cells delay_overshoot
    set item [item $iterm]
    set location [lrange $item 1 2]
    set added 0
    set total 0.0
    while {1} {
        set chosen ""
        foreach {cell delay} $delay_cells {
            if {$delay <= $amount + $delay_overshoot} {
                set chosen $cell
                set chosen_delay $delay
                break
            }
        }
        if {$chosen eq ""} {
            break
        }
        set item [buffer_items $chosen $net [list $item] ${name}_$added $location]
        set amount [expr {$amount - $chosen_delay}]
        set total  [expr {$total + $chosen_delay}]
        incr added
    }
    return [list $added $total]
}

# Every register below net should switch at target. A child whose latest
# register is early by more than balance_tolerance gets delay cells, and
# its own children then aim at the target less the delay put in.
proc balance_net {net target name} {
    global balance_tolerance sink_arrivals latest_memo
    set children {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            set value [child_latest $iterm]
            if {$value ne ""} {
                lappend children $iterm $value
            }
        }
    }
    set added 0
    set index 0
    foreach {iterm value} $children {
        set inner $target
        if {$target - $value > $balance_tolerance} {
            set chain [delay_chain $net $iterm [expr {$target - $value}] ${name}_${index}_delay]
            incr added [lindex $chain 0]
            set inner [expr {$target - [lindex $chain 1]}]
        }
        set output [output_net [$iterm getInst]]
        if {![dict exists $sink_arrivals $iterm] && $output ne "" && [dict exists $latest_memo $output]} {
            incr added [balance_net $output $inner ${name}_$index]
        }
        incr index
    }
    return $added
}

# The stages from the clock mux to the latest register, with each driver's
# output arrival, place and fanout, so that the log shows which stage sets
# the insertion.
proc trace_latest {arrivals label} {
    set worst ""
    set worst_value ""
    dict for {iterm value} $arrivals {
        if {$worst_value eq "" || $value > $worst_value} {
            set worst $iterm
            set worst_value $value
        }
    }
    puts [format "core_clk latest register %s, %s: %.3f ns" \
        "[[$worst getInst] getName]/[[$worst getMTerm] getName]" $label $worst_value]
    set iterm $worst
    while {1} {
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver eq "NULL" || $driver eq ""} {
            break
        }
        set inst [$driver getInst]
        lassign [$inst getLocation] x y
        puts [format "  %-36s %-34s out %6.3f ns  at %7.1f %7.1f  fanout %d" [$inst getName] \
            [[$inst getMaster] getName] [arrival [sta_pin $driver]] \
            [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [expr {[llength [[$iterm getNet] getITerms]] - 1}]]
        set next ""
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK}} {
                set next $input
            }
        }
        if {$next eq ""} {
            break
        }
        set iterm $next
    }
}

# Each pass measures the tree at legal places: the buffers and delay cells
# are legalized first, since a cell that legalization moves afterwards
# takes its wire with it and the balance no longer holds.
puts "core_clk tree: $macro_moves buffers placed clear of a macro"
set_propagated_clock [all_clocks]
for {set pass 0} {$pass < $balance_passes} {incr pass} {
    detailed_placement
    estimate_parasitics -placement
    report_worst_slack -max
    set sink_arrivals {}
    set latest_memo {}
    set earliest ""
    set latest ""
    foreach pin [all_registers -clock CORE_CLK -clock_pins] {
        set value [arrival $pin]
        if {$value eq ""} {
            continue
        }
        dict set sink_arrivals [sta::sta_to_db_pin $pin] $value
        if {$earliest eq "" || $value < $earliest} { set earliest $value }
        if {$latest eq "" || $value > $latest} { set latest $value }
    }
    trace_latest $sink_arrivals "pass $pass"
    if {$pass == 0 || $latest - $balance_margin < $balance_target} {
        set balance_target [expr {$latest - $balance_margin}]
    }
    set added [balance_net $core_root $balance_target core_balance_$pass]
    puts [format "core_clk balance pass %d: registers %.3f to %.3f ns before it, %d delay cells added" \
        $pass $earliest $latest $added]
}
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
set arrivals [lmap pin [all_registers -clock CORE_CLK -clock_pins] {arrival $pin}]
set arrivals [lsort -real [lsearch -all -inline -not -exact $arrivals ""]]
puts [format "core_clk balanced: registers %.3f to %.3f ns at the slow corner, placement parasitics" \
    [lindex $arrivals 0] [lindex $arrivals end]]

# Aim for the latest register
# The routed and extracted tree of runs 27 and 28 read up to 0.19 ns later
# than this stage's estimate without derates, so the estimate aims 0.19 ns
# under the 3.5 ns target, with the SDC's late derate of 1.05 on top.
set core_insertion_aim [expr {(3.5 - 0.19) * 1.05}]
puts [format "core_clk aim: latest register %.3f ns against %.3f ns, %s" [lindex $arrivals end] \
    $core_insertion_aim [expr {[lindex $arrivals end] <= $core_insertion_aim ? "met" : "missed"}]]
global_connect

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
# The margins leave room for the antenna diodes and jumpers that global
# routing adds to long nets and for the gap between estimate and extraction:
# run 18's worst slew, 1.881 ns, was on a net with a diode, and run 19,
# repaired with margins of 10%, left 1,112 slew misses over 1 ns and 8
# capacitance misses (257.9 fF against 198.7 fF) at ss after routing.
repair_design -slew_margin 20 -cap_margin 20 -max_wire_length $max_wire_length -max_utilization $max_utilization
repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin \
    -max_utilization $max_utilization
detailed_placement

# Mirroring, the checkpoint and the reports follow in a session of their
# own (flow/cts_mirror.tcl).
write_db $out_dir/slss_cts_legal.odb
