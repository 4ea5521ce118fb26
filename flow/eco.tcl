# ============================================================================
# eco.tcl
# Timing and electrical ECO on the routed database, on extracted parasitics
# ============================================================================
# The edits end in slss_eco_edited.odb, with the guides of every changed
# net; flow/eco_route.tcl routes them. The stage runs in three rounds
# (ECO_ROUND 1 to 3, in build/slss/eco, eco2 and eco3): the first works on
# the routed database, each later one on the one before's routed and
# extracted result, where the rerouted nets of the first round show their
# real wires (run 24's first round left scan nets of 357 and 430 fF routed
# around the ring SRAMs, whose HPWL is about 400 um, at 1.01 and 1.24 ns of
# slew). Every edit below is judged on the parasitics of its own round, so
# that each round changes only what the one before left over.

source flow/config.tcl
source flow/eco_round.tcl
file mkdir $out_dir
set_thread_count $::env(FLOW_THREADS)

# ----------------------------------------------------------------------------
# Read
# ----------------------------------------------------------------------------
read_db $eco_input
source flow/analysis.tcl
source flow/timing_reports.tcl
set ::clock_tree_built 1

set_dont_use $dont_use_cells
set_placement_padding -masters $tie_cell -left 1 -right 1
set_routing_layers -signal $min_layer-$max_layer -clock $clock_layer-$max_layer

set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# Spares
# The finished database keeps no mark, so every round marks the spare
# logic, diodes, ties and tie nets again before any repair. Spare flops
# stay free, because a marked flop stops the tree builder (ODB-0370).
set spares_marked 0
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && ![[$inst getMaster] isSequential]} {
        $inst setDoNotTouch 1
        incr spares_marked
    }
}
foreach net [$block getNets] {
    if {[string match spare_* [$net getName]]} {
        $net setDoNotTouch 1
    }
}
puts "eco: $spares_marked spare cells kept from repair"

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# Extracted with the kit's rules for each corner, maximum for slow and
# minimum for fast, with the cut resistances that sign-off's extraction
# gives the technology (flow/extraction.tcl). The extraction runs in a
# session of its own (ECO_STEP=extract): it rewrites every wire that it
# reads as one tree joined by virtual segments, which the detailed router
# then refuses (DRT-1010, 113 nets in the first ECO run). The ECO session
# reads the SPEF and keeps the router's own wires.
source flow/extraction.tcl
if {[info exists ::env(ECO_STEP)] && $::env(ECO_STEP) eq "extract"} {
    extract_corners $out_dir routed
    exit
}
foreach corner {slow fast} {
    read_spef -corner $corner $out_dir/slss_routed_$corner.spef
}
# The SDC refers the CORE_CLK port budgets to the register whose clock
# arrives nearest the mean, chosen when it is read. Read before the
# parasitics, as in the first pass of this stage on run 23, it chose a
# register 0.387 ns later than sign-off's choice at ss, and every port path
# here read 0.387 ns worse than in sign-off (core_rst_n to FIFO A's reset
# synchronizer at -0.371 ns, where sign-off has +0.016 ns). It is read after
# them, as sign-off does.
read_sdc constraints/slss_func.sdc
free_scan_enable
report_stage_summary $out_dir/slss_eco_before.txt "routed, extracted, before the ECO"
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $out_dir/slss_eco_before_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $out_dir/slss_eco_before_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/slss_eco_before_electrical.rpt

# Every instance is recorded with its master and place, so that the nets of
# new, resized and moved cells can be found after the edits.
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# The global router follows every edit from here, and routes the nets that
# changed when the edits end.
global_route -start_incremental

# ============================================================================
# Port registers
# ============================================================================
# Sign-off holds the registers on port paths within 0.5 ns of their mean
# clock arrival. A free register of the core tree (on a core_leaf net)
# that lies more than port_spread from that mean at the slow corner moves
# to the nearest core leaf whose registers arrive within leaf_window of the
# mean and that has room for one more. In run 16 one such register was
# clocked 0.866 ns late through a leaf shared with a distant SRAM pin.
set port_spread   0.35
set leaf_window   0.15
set leaf_room     24
set rewired_nets  {}

proc clock_arrival {pin} {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path eq "NULL"} {
        return ""
    }
    return [sta::time_sta_ui [expr {[$path arrival] - [[$path start_path] arrival]}]]
}

proc db_pin {pin} {
    return [sta::sta_to_db_pin $pin]
}

# The core clock's stream ports, as the SDC's south and notch groups give
# them; scan, test and the asynchronous inputs aside.
set core_inputs  {cmd_data[*] cmd_valid sync_bs_frame sync_bs_valid rpt_ready cov_data[*] cov_valid smp_ready}
set core_outputs {cmd_ready rpt_data[*] rpt_valid cov_ready smp_data[*] smp_valid smp_last}
report_worst_slack -max
set core_clock_pins [all_registers -clock CORE_CLK -edge_triggered -clock_pins]
set port_cells [dict create]
foreach pin [concat [get_fanout -from [get_ports $core_inputs] -endpoints_only -flat] \
                    [get_fanin -to [get_ports $core_outputs] -startpoints_only -flat]] {
    if {![catch {get_cells -of_objects $pin} cell] && $cell ne ""} {
        dict set port_cells [get_full_name $cell] 1
    }
}
set port_arrivals {}
set leaf_arrivals [dict create]
foreach pin $core_clock_pins {
    set iterm [db_pin $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        continue
    }
    set net     [$iterm getNet]
    set arrival [clock_arrival $pin]
    if {$arrival eq ""} {
        continue
    }
    if {[dict exists $port_cells [get_full_name [get_cells -of_objects $pin]]]} {
        lappend port_arrivals [list $pin $arrival]
    }
    if {[string match core_leaf_*_clock [$net getName]]} {
        dict lappend leaf_arrivals [$net getName] $arrival
    }
}
set port_mean [expr {[tcl::mathop::+ {*}[lmap item $port_arrivals {lindex $item 1}]] / [llength $port_arrivals]}]

set rewired {}
foreach item $port_arrivals {
    lassign $item pin arrival
    set iterm [db_pin $pin]
    set net   [$iterm getNet]
    if {abs($arrival - $port_mean) <= $port_spread || ![string match core_leaf_*_clock [$net getName]]} {
        continue
    }
    lassign [[$iterm getInst] getLocation] x y
    set best ""
    set best_distance 1e12
    dict for {leaf arrivals} $leaf_arrivals {
        set leaf_net [$block findNet $leaf]
        set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
        if {abs($mean - $port_mean) > $leaf_window || [llength [$leaf_net getITerms]] > $leaf_room} {
            continue
        }
        lassign [[[$leaf_net getFirstOutput] getInst] getLocation] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$distance < $best_distance} {
            set best $leaf_net
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        lappend rewired [format "%-48s %7.3f  no leaf found" [get_full_name $pin] $arrival]
        continue
    }
    lappend rewired_nets $net $best
    $iterm disconnect
    $iterm connect $best
    lappend rewired [format "%-48s %7.3f  %s -> %s, %.0f um" [get_full_name $pin] $arrival \
        [$net getName] [$best getName] [ord::dbu_to_microns $best_distance]]
}
set out [open $out_dir/slss_eco_port_registers.txt w]
puts $out [format "%d port registers on CORE_CLK, mean arrival %.3f ns at the slow corner" \
    [llength $port_arrivals] $port_mean]
puts $out [join $rewired \n]
close $out
puts "eco: [llength $rewired] port registers more than $port_spread ns from the mean"

# ============================================================================
# Clock drivers
# ============================================================================
# The trees were sized on placement estimates, and routed wires are heavier.
# A clock driver whose sinks see more than clock_slew_limit at the slow
# corner takes the next drive strength of its family. Sign-off limits clock
# pin slew to 150 ps at the typical corner. On run 23's routed receive
# capture nets the typical slew was 0.63 of the slow one (0.127 of 0.203 ns
# on port A's rise branch), so the limit reads 0.24 ns at the slow corner,
# and 0.22 ns leaves 12 ps at typical. Run 22 upsized every driver over
# 0.20 ns (89 of them, most of them gate leaves well inside the limit), and
# the arrivals that moved cost the command port 0.06 ns of setup.
set clock_slew_limit 0.220
set clock_upsize {
    sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2
    sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4
    sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8
    sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16
    sky130_fd_sc_hd__clkinv_1 sky130_fd_sc_hd__clkinv_2
    sky130_fd_sc_hd__clkinv_2 sky130_fd_sc_hd__clkinv_4
    sky130_fd_sc_hd__clkinv_4 sky130_fd_sc_hd__clkinv_8
    sky130_fd_sc_hd__clkinv_8 sky130_fd_sc_hd__clkinv_16
}
set clock_largest {sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkinv_16}
set sink_buffer sky130_fd_sc_hd__clkbuf_8
set sink_buffer_count 4

# Input pins of a net, each as its STA pin and its slew at the slow corner
# in ns (get_property gives user units)
proc sink_slews {net} {
    set slews {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getInst] getMaster] eq "NULL"} {
            continue
        }
        if {[string match "*__diode*" [[[$iterm getInst] getMaster] getName]]} {
            continue
        }
        set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        lappend slews $pin [get_property $pin slew_max]
    }
    return $slews
}

proc clock_nets {} {
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] eq "CLOCK" && [$net getFirstOutput] ne "NULL"} {
            lappend nets $net
        }
    }
    return $nets
}

# Clock insertion of the CORE_CLK registers, with the SDC's derates as the
# session has them, before and after the clock edits. Nets that the edits
# change are estimated (see Data paths below), the rest keep their SPEF.
# The arrivals are brought up to date first, because the vertex paths read
# here are the search's stored state and an edit leaves them stale. After
# run 28's tree repeaters they gave 1.544 ns for a register at 3.482 ns,
# measured from the branch buffer's input instead of the clock port.
proc core_insertion {} {
    sta::find_timing
    set arrivals {}
    foreach pin [all_registers -clock CORE_CLK -edge_triggered -clock_pins] {
        set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
        if {$path ne "NULL"} {
            lappend arrivals [list [get_full_name $pin] \
                [sta::time_sta_ui [expr {[$path arrival] - [[$path start_path] arrival]}]]]
        }
    }
    set sorted [lsort -real -index 1 $arrivals]
    set over [llength [lmap item $sorted {if {[lindex $item 1] > 3.5} {set item} else continue}]]
    lassign [lindex $sorted 0] first_pin first
    lassign [lindex $sorted end] last_pin last
    return [format "%d registers, %.3f ns (%s) to %.3f ns (%s), %d over 3.5 ns" \
        [llength $sorted] $first $first_pin $last $last_pin $over]
}
# The last round sizes cells only, and every net keeps its extracted
# parasitics with the new pin loads (see Data paths below).
set sizing_round [expr {$eco_round == 3}]
if {!$sizing_round} {
    est::set_parasitics_src placement
}
set insertion_before [core_insertion]
puts "eco: CORE_CLK insertion at the slow corner before the clock edits: $insertion_before"

# Receive capture clocks. Each port's capture flops hang on two drivers
# beside them: a rise branch buffer for the I lanes and the designed clock
# inverter for the Q lanes and the valid flag. Run 23's inverted nets read
# 152 and 153 ps at the typical corner against sign-off's 150 ps, and the
# rise branch of port A arrived 0.008 ns too late for the port hold in
# shift mode at the fast corner. Both drivers of both ports take the next
# size above the one the clock-tree stage gives them (clkbuf_4 and
# clkinv_2), so that each port's two edges move alike; the lane report
# judges the margins that follow. A driver already above it keeps its size.
set capture_sizes {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkinv_2}
set clock_resized {}
foreach port {a b} {
    set drivers {}
    foreach inst [$block getInsts] {
        if {![string match "u_capture_$port/*" [$inst getName]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getName] eq "CLK" && [$iterm getNet] ne "NULL"} {
                dict set drivers [[[$iterm getNet] getFirstOutput] getInst] 1
            }
        }
    }
    foreach inst [dict keys $drivers] {
        set master [[$inst getMaster] getName]
        if {![dict exists $clock_upsize $master]} {
            error "capture clock driver [$inst getName] is a $master, which has no next size here"
        }
        if {$master ni $capture_sizes} {
            continue
        }
        set kept [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        replace_cell [$inst getName] [dict get $clock_upsize $master]
        $inst setDoNotTouch $kept
        lappend clock_resized [format "%-40s %-28s %s" [$inst getName] $master "receive capture"]
    }
}

foreach net [clock_nets] {
    set inst   [[$net getFirstOutput] getInst]
    set master [[$inst getMaster] getName]
    if {![dict exists $clock_upsize $master] || [string match "u_capture_*" [$inst getName]]
        || [lsearch -glob $clock_resized "[$inst getName] *"] >= 0} {
        continue
    }
    set worst [tcl::mathfunc::max 0.0 {*}[dict values [sink_slews $net]]]
    if {$worst > $clock_slew_limit} {
        set kept [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        replace_cell [$inst getName] [dict get $clock_upsize $master]
        $inst setDoNotTouch $kept
        lappend clock_resized [format "%-40s %-28s %.3f" [$inst getName] $master $worst]
    }
}

set sink_buffers {}
set sinks_left {}
set index 0
foreach net [clock_nets] {
    set inst [[$net getFirstOutput] getInst]
    if {[$inst isDoNotTouch] || [dict exists $clock_upsize [[$inst getMaster] getName]]
        && [[$inst getMaster] getName] ni $clock_largest} {
        continue
    }
    # Register and macro clock pins only, which sign-off's clock-pin slew
    # limit covers; a buffer input of the tree and a clock gate's input are
    # left as they are. In the first pass of this stage on run 23, 37 gate
    # inputs on branch nets took a clkbuf_8 each, which adds a stage in
    # front of gates that are already among the latest. A net with more
    # than sink_buffer_count sinks over the limit is too heavy for buffers
    # at its sinks, and is listed.
    set over {}
    foreach {pin slew} [sink_slews $net] {
        set cell [get_property [get_cells -of_objects $pin] ref_name]
        if {$slew > $clock_slew_limit && [lindex [split [get_full_name $pin] /] end] ne "A"
            && ![string match "*dlclkp*" $cell]} {
            lappend over $pin $slew
        }
    }
    if {[dict size $over] > $sink_buffer_count} {
        lappend sinks_left [format "%-40s %-28s %d sinks over" [$net getName] [[$inst getMaster] getName] [dict size $over]]
        continue
    }
    foreach {pin slew} $over {
        set sink [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        set location [lmap value [$sink getLocation] {ord::dbu_to_microns $value}]
        set driver_pin [get_pins "[$inst getName]/[[[$net getFirstOutput] getMTerm] getName]"]
        set buffer [insert_buffer -buffer_cell $sink_buffer -net [get_nets -of_objects $driver_pin] -load_pins $pin \
            -location $location -buffer_name eco_clock_sink_$index -net_name eco_clock_sink_$index]
        [[[sta::sta_to_db_inst $buffer] findITerm X] getNet] setSigType CLOCK
        lappend sink_buffers [format "%-40s %-28s %.3f" [get_full_name $pin] [[$inst getMaster] getName] $slew]
        incr index
    }
}

# Balance delay take-down
# The clock-tree stage balanced the tree with chains of delay cells ahead
# of its subtrees, and a repeater makes every register below it later. The
# delay cells below each repeater are removed or given a shorter master
# for up to what the repeater added to the latest register below it, as
# long as no register below comes earlier than the tree's earliest before
# the repeaters, so that the skew does not grow. A delay cell is known by
# its master and by driving a single cell of the tree, whatever its name.
# The removals are judged on the delays that this session measures, the
# shorter masters on the delays at a light load at ss.
set delay_cells {
    sky130_fd_sc_hd__clkdlybuf4s50_1   0.95
    sky130_fd_sc_hd__clkdlybuf4s25_1   0.62
    sky130_fd_sc_hd__clkdlybuf4s15_1   0.45
    sky130_fd_sc_hd__clkbuf_1          0.32
    sky130_fd_sc_hd__clkbuf_2          0.25
}
set takedown_tolerance 0.01
set takedown_cells {}
set takedown_nets  {}
set tree_takedowns {}

proc tree_output {inst} {
    if {![regexp {__(clkbuf|clkdlybuf4s[0-9]+|clkinv|sdlclkp|dlclkp|buf|inv|mux2)_} [[$inst getMaster] getName]]} {
        return ""
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return ""
}

proc tree_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![string match "*__diode*" [[[$iterm getInst] getMaster] getName]]} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc registers_below {iterm arrivals} {
    if {[dict exists $arrivals $iterm]} {
        return [list $iterm]
    }
    set output [tree_output [$iterm getInst]]
    if {$output eq ""} {
        return {}
    }
    set registers {}
    foreach load [tree_loads $output] {
        lappend registers {*}[registers_below $load $arrivals]
    }
    return $registers
}

proc register_arrivals {} {
    sta::find_timing
    set arrivals [dict create]
    foreach pin [all_registers -clock CORE_CLK -edge_triggered -clock_pins] {
        set arrival [clock_arrival $pin]
        if {$arrival ne ""} {
            dict set arrivals [db_pin $pin] $arrival
        }
    }
    return $arrivals
}

proc latest_of {registers arrivals} {
    return [tcl::mathfunc::max {*}[lmap iterm $registers {dict get $arrivals $iterm}]]
}

proc earliest_of {registers arrivals} {
    return [tcl::mathfunc::min {*}[lmap iterm $registers {dict get $arrivals $iterm}]]
}

# Takes up to budget off every path from iterm down to its registers;
# taken is what the cells above have taken already. With a limit instead,
# only subtrees whose latest register lies over it give up delay, and as
# much as the floor allows.
proc take_down {iterm budget taken floor arrivals {limit ""}} {
    global delay_cells takedown_tolerance takedown_cells takedown_nets
    set registers [registers_below $iterm $arrivals]
    if {[llength $registers] == 0 || [dict exists $arrivals $iterm]} {
        return
    }
    if {$limit ne "" && [latest_of $registers $arrivals] - $taken - $limit <= $takedown_tolerance} {
        return
    }
    set inst   [$iterm getInst]
    set name   [$inst getName]
    set master [[$inst getMaster] getName]
    set output [tree_output $inst]
    set room   [expr {min($budget, [earliest_of $registers $arrivals] - $taken - $floor)}]
    set loads  [tree_loads $output]
    if {![dict exists $delay_cells $master] || [llength $loads] != 1 || $room <= 0} {
        foreach load $loads {
            take_down $load $budget $taken $floor $arrivals $limit
        }
        return
    }

    set delay [expr {[clock_arrival [get_pins $name/X]] - [clock_arrival [get_pins $name/A]]}]
    if {$delay <= $room + $takedown_tolerance} {
        set input_net [$iterm getNet]
        set moved [$output getITerms]
        foreach load $moved {
            $load disconnect
        }
        foreach load $moved {
            if {[$load getInst] ne $inst} {
                $load connect $input_net
            }
        }
        $iterm disconnect
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
        dict set takedown_nets [$input_net getName] 1
        lappend takedown_cells [list $name $master removed $delay $registers]
        take_down [lindex $loads 0] [expr {$budget - $delay}] [expr {$taken + $delay}] $floor $arrivals $limit
        return
    }

    set shorter ""
    foreach {cell cell_delay} $delay_cells {
        set saved [expr {[dict get $delay_cells $master] - $cell_delay}]
        if {$saved > 0 && $saved <= $room + $takedown_tolerance} {
            set shorter $cell
            break
        }
    }
    if {$shorter eq ""} {
        take_down [lindex $loads 0] $budget $taken $floor $arrivals $limit
        return
    }
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    replace_cell $name $shorter
    $inst setDoNotTouch $kept
    lappend takedown_cells [list $name $master $shorter $saved $registers]
    take_down [lindex $loads 0] [expr {$budget - $saved}] [expr {$taken + $saved}] $floor $arrivals $limit
}

# Tree nets over the design's slew limit at a buffer input. A spoke of the
# CORE_CLK tree drives its branch buffer over the whole distance from the
# clock pin, and the longest of run 28 (core_spoke_41, 2.8 mm from the pin
# to a second-level branch buffer at the north end of the west arm) read
# 1.091 ns at that buffer's input at ss, over the 1 ns limit, with its
# driver already the largest clock buffer. Such a net gets a repeater of
# the driver's cell at repeater_fraction of the way from the driver to its
# late inputs, which take the antenna diodes beside them along. The
# repeater delays that branch, and the nearer it stands to the branch
# buffer the less: on run 28's routed database, with the edited nets
# estimated, a repeater at 0.6 of the way put the registers below 0.46 ns
# later at ss (derated), and one at 0.8 put them 0.10 ns later, with 0.69 ns
# of slew at its own input and 0.22 ns at the branch buffer's.
set tree_slew_limit    0.95
set repeater_fraction  0.8
set tree_repeaters {}
set repeater_nets  {}
set index 0
foreach net [clock_nets] {
    set inst [[$net getFirstOutput] getInst]
    set master [[$inst getMaster] getName]
    if {$master ni $clock_largest} {
        continue
    }
    set late {}
    foreach {pin slew} [sink_slews $net] {
        if {$slew > $tree_slew_limit && [lindex [split [get_full_name $pin] /] end] eq "A"} {
            lappend late $pin $slew
        }
    }
    if {[dict size $late] == 0} {
        continue
    }
    set x 0.0
    set y 0.0
    set insts {}
    foreach pin [dict keys $late] {
        set sink [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        lassign [$sink getLocation] sink_x sink_y
        set x [expr {$x + $sink_x}]
        set y [expr {$y + $sink_y}]
        lappend insts $sink
    }
    set x [expr {$x / [dict size $late]}]
    set y [expr {$y / [dict size $late]}]
    lassign [$inst getLocation] driver_x driver_y
    set location [list [ord::dbu_to_microns [expr {round($driver_x + $repeater_fraction * ($x - $driver_x))}]] \
                       [ord::dbu_to_microns [expr {round($driver_y + $repeater_fraction * ($y - $driver_y))}]]]
    set pins [dict keys $late]
    foreach iterm [$net getITerms] {
        set diode [$iterm getInst]
        if {![string match "*__diode*" [[$diode getMaster] getName]]} {
            continue
        }
        lassign [$diode getLocation] diode_x diode_y
        foreach sink $insts {
            lassign [$sink getLocation] sink_x sink_y
            if {abs($diode_x - $sink_x) + abs($diode_y - $sink_y) < [ord::microns_to_dbu 50.0]} {
                lappend pins [get_pins "[$diode getName]/[[$iterm getMTerm] getName]"]
                break
            }
        }
    }
    if {![info exists tree_before]} {
        set tree_before [register_arrivals]
    }
    set repeater [insert_buffer -buffer_cell $master -net [get_nets [$net getName]] -load_pins $pins \
        -location $location -buffer_name eco_tree_repeater_$index -net_name eco_tree_repeater_$index]
    set repeater_net [[[sta::sta_to_db_inst $repeater] findITerm X] getNet]
    $repeater_net setSigType CLOCK
    lappend repeater_nets $repeater_net
    lappend tree_repeaters [format "%-40s %-28s %.3f ns at %s, repeater at %.0f %.0f" [$net getName] $master \
        [tcl::mathfunc::max {*}[dict values $late]] [join [lmap pin [dict keys $late] {get_full_name $pin}] {, }] {*}$location]
    incr index
}
puts "eco: [llength $tree_repeaters] tree nets over $tree_slew_limit ns at a buffer input given a repeater"

# Balance delay take-down below the repeaters
if {[llength $repeater_nets] > 0} {
    set tree_after [register_arrivals]
    set floor [tcl::mathfunc::min {*}[dict values $tree_before]]
    set taken_down {}
    foreach net $repeater_nets {
        set registers {}
        foreach load [tree_loads $net] {
            lappend registers {*}[registers_below $load $tree_after]
        }
        if {[llength $registers] == 0} {
            continue
        }
        set added [expr {[latest_of $registers $tree_after] - [latest_of $registers $tree_before]}]
        lappend taken_down [list [$net getName] $registers $added]
        if {$added <= 0} {
            continue
        }
        foreach load [tree_loads $net] {
            take_down $load $added 0.0 $floor $tree_after
        }
    }
    foreach name [dict keys $takedown_nets] {
        set net [$block findNet $name]
        est::estimate_parasitic_net [get_nets $name]
        lappend rewired_nets $net
    }
    set tree_final [register_arrivals]
    lappend tree_takedowns [format "%-40s %-34s %-34s %8s %9s %s" instance was now "planned" registers "latest below (ns)"]
    foreach item $takedown_cells {
        lassign $item name master action saved registers
        lappend tree_takedowns [format "%-40s %-34s %-34s %8.3f %9d %.3f to %.3f" $name $master $action $saved \
            [llength $registers] [latest_of $registers $tree_after] [latest_of $registers $tree_final]]
    }
    foreach item $taken_down {
        lassign $item name registers added
        lappend tree_takedowns [format "below %s: %d registers, latest %.3f ns before the repeater, %.3f after it, %.3f after the take-down, earliest %.3f after it (tree's earliest %.3f)" \
            $name [llength $registers] [latest_of $registers $tree_before] [latest_of $registers $tree_after] \
            [latest_of $registers $tree_final] [earliest_of $registers $tree_final] $floor]
    }
    puts "eco: balance delay take-down below the tree repeaters\n[join $tree_takedowns \n]"
}

# Balance trim at the latest registers
# The tree was balanced on placement parasitics, and on routed wires a
# delayed subtree can arrive later than it aimed. A subtree whose latest
# register lies more than skew_aim after the tree's earliest gives up its
# balance delay cells, or takes shorter ones, as far as no register below
# it comes earlier than the tree's earliest. The aim stays 0.04 ns under
# the 0.7 ns skew target for the later rounds and for the rewired nets,
# which this session estimates. The sizing round leaves the tree as it is.
set skew_aim    0.66
set tree_trims  {}
if {!$sizing_round} {
    set trim_before [register_arrivals]
    set floor       [tcl::mathfunc::min {*}[dict values $trim_before]]
    set trim_limit  [expr {$floor + $skew_aim}]
    set first_trim  [llength $takedown_cells]
    set known_nets  [dict keys $takedown_nets]
    foreach load [tree_loads [[$block findBTerm core_clk] getNet]] {
        take_down $load 1e9 0.0 $floor $trim_before $trim_limit
    }
    foreach name [dict keys $takedown_nets] {
        if {$name ni $known_nets} {
            est::estimate_parasitic_net [get_nets $name]
            lappend rewired_nets [$block findNet $name]
        }
    }
    set trim_after [register_arrivals]
    lappend tree_trims [format "%-40s %-34s %-34s %8s %9s %s" instance was now "planned" registers "latest below (ns)"]
    foreach item [lrange $takedown_cells $first_trim end] {
        lassign $item name master action saved registers
        lappend tree_trims [format "%-40s %-34s %-34s %8.3f %9d %.3f to %.3f" $name $master $action $saved \
            [llength $registers] [latest_of $registers $trim_before] [latest_of $registers $trim_after]]
    }
    lappend tree_trims [format "registers %.3f to %.3f ns before the trim, %.3f to %.3f after it, limit %.3f" \
        $floor [tcl::mathfunc::max {*}[dict values $trim_before]] \
        [tcl::mathfunc::min {*}[dict values $trim_after]] [tcl::mathfunc::max {*}[dict values $trim_after]] $trim_limit]
    puts "eco: balance trim at the latest registers\n[join $tree_trims \n]"
}

set insertion_after [core_insertion]
puts "eco: CORE_CLK insertion at the slow corner after the clock edits: $insertion_after"

set out [open $out_dir/slss_eco_clock.txt w]
puts $out "Clock buffers upsized"
puts $out [format "%-40s %-28s %s" instance was "worst sink slew (ns, slow)"]
puts $out [join $clock_resized \n]
puts $out "\nSinks given a buffer of their own"
puts $out [format "%-40s %-28s %s" pin driver "slew (ns, slow)"]
puts $out [join $sink_buffers \n]
puts $out "\nNets left with sinks over the limit"
puts $out [join $sinks_left \n]
puts $out "\nTree nets given a repeater (slew at a buffer input over $tree_slew_limit ns, slow)"
puts $out [join $tree_repeaters \n]
puts $out "\nBalance delay cells taken down below the tree repeaters"
puts $out [join $tree_takedowns \n]
puts $out "\nBalance delay cells trimmed at the latest registers (skew aim $skew_aim ns, slow, derated)"
puts $out [join $tree_trims \n]
puts $out "\nCORE_CLK insertion at the slow corner, derated, edited nets estimated"
puts $out "before the clock edits: $insertion_before"
puts $out "after the clock edits:  $insertion_after"
close $out
puts "eco: [llength $clock_resized] clock buffers upsized, [llength $sink_buffers] sinks buffered"

# ============================================================================
# Receive reset leg of port A
# ============================================================================
# Each FIFO's write-side reset synchronizer is reset through an AND of
# core_rst_n and its own port's reset. In shift mode its clock comes from
# test_clk through the receive clock mux, 1.25 ns after the registers that
# the port budgets refer to, and run 23 missed removal there from rxa_rst_n
# by 0.150 ns at ss, 0.122 ns at tt and 0.079 ns at ff. The functional
# recovery path through the same delay cell, from core_rst_n across the
# die, had 0.016 ns left at ss, so the delay goes on the receive reset's own
# leg, whose functional recovery had 1.016 ns left at ss in sign-off's
# timing and about 0.45 ns in this session's. A dlygate4sd1_1 adds 0.39 ns
# at ss and 0.13 ns at ff at this load (the kit's tables), which covers the
# removal at every corner and leaves the recovery positive in both views;
# a dlygate4sd3_1 (1.07 ns at ss) took this session's recovery to -0.63 ns
# in a first pass. Port B's removal had 0.59 ns in shift mode and takes no
# delay. The leg is followed from the port through its buffers to the first
# other cell, and the delay cell goes in front of it.
set reset_delay_cell sky130_fd_sc_hd__dlygate4sd1_1
set reset_delays {}
foreach {port fifo} {rxa_rst_n u_fifo_a} {
    set net [[$block findBTerm $port] getNet]
    set reset_leg_cells {}
    while {1} {
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && ![string match "*__diode*" [[[$iterm getInst] getMaster] getName]]} {
                lappend loads $iterm
            }
        }
        if {[llength $loads] == 1
            && [regexp {__(buf|clkbuf|dlygate|dlymetal|clkdlybuf)} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
            lappend reset_leg_cells [[[lindex $loads 0] getInst] getName]
            set net [[[[lindex $loads 0] getInst] findITerm X] getNet]
            continue
        }
        break
    }
    if {[lsearch -glob $reset_leg_cells "*eco_reset_delay_$port*"] >= 0} {
        lappend reset_delays "$port: the leg has its delay cell from the first round"
        continue
    }
    # The shift-mode hold repair of the clock-tree stage may have put a
    # delay cell on the leg already. In run 28 it put a dlygate4sd3_1 there
    # (1.09 ns at ss, 0.35 ns at ff), which left the shift-mode removal
    # 0.117 ns at ff, and this round's delay on top of it broke the
    # functional recovery at ss by 0.062 ns.
    set leg_delays [lmap name $reset_leg_cells {
        if {[regexp {__(dlygate|dlymetal|clkdlybuf)} [[[$block findInst $name] getMaster] getName]]} {set name} else continue
    }]
    if {[llength $leg_delays] > 0} {
        lappend reset_delays "$port: the leg has a delay cell from the clock-tree stage ([join $leg_delays {, }])"
        continue
    }
    set pins {}
    foreach iterm $loads {
        if {![string match "$fifo/*" [[$iterm getInst] getName]]} {
            error "$port reaches [[$iterm getInst] getName] outside $fifo"
        }
        lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
    set location [lmap value [[[lindex $loads 0] getInst] getLocation] {ord::dbu_to_microns $value}]
    set delay [insert_buffer -buffer_cell $reset_delay_cell -net [get_nets [$net getName]] -load_pins $pins \
        -location $location -buffer_name eco_reset_delay_$port -net_name eco_reset_delay_$port]
    lappend reset_leg_cells [get_full_name $delay]
    lappend reset_delays "$port: $reset_delay_cell before [join [lmap pin $pins {get_full_name $pin}] {, }]"
}
# The clock-tree stage's shift-mode hold repair (flow/cts_shift.tcl) gives
# every endpoint of an asynchronous input with less than 0.1 ns of removal
# on placement estimates a dlygate4sd3_1 in front of it. At FIFO A's write
# reset synchronizer that cell stands behind the AND, so it lies on the
# functional recovery path from core_rst_n as well: in run 32 it added
# 1.11 ns at ss there and the recovery missed by 0.124 ns, while the shift
# removal from rxa_rst_n kept 0.514 ns at ff with it and the leg's own
# delay cell above. Once the leg has its own delay, which the functional
# core_rst_n path does not pass, such a cell takes a buf_2 (about 0.3 ns
# less at ff, 0.9 ns less at ss), so that the removal is carried by the leg
# alone. Its name stays, and with it the mark below.
set shared_delay_buffer sky130_fd_sc_hd__buf_2
set shared_delays {}
if {[lsearch -glob $reset_leg_cells "*eco_reset_delay_rxa_rst_n*"] >= 0
    || [lsearch -glob $reset_delays "rxa_rst_n: the leg has a delay cell*"] >= 0} {
    foreach inst [$block getInsts] {
        if {![string match shift_hold_delay* [$inst getName]]
            || ![string match "*__dlygate*" [[$inst getMaster] getName]]} {
            continue
        }
        set pins [lmap iterm [[[$inst findITerm X] getNet] getITerms] {
            if {[$iterm isInputSignal]} {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]} else continue
        }]
        if {[llength $pins] == 0 || [llength [lsearch -all -inline -not -glob $pins "u_fifo_a/u_wr_reset/*/RESET_B"]]} {
            continue
        }
        set master [[$inst getMaster] getName]
        replace_cell [$inst getName] $shared_delay_buffer
        lappend shared_delays [format "%-32s %-32s %s" [$inst getName] $master [join $pins {, }]]
    }
}
puts "eco: [llength $shared_delays] shift-mode delay cells behind FIFO A's reset AND given a $shared_delay_buffer"
lappend reset_delays {*}[lmap line $shared_delays {string cat "shared: " $line " -> " $shared_delay_buffer}]

# The repairs below time only the functional mode, in which the reset legs
# are recovery paths only. They keep off the leg's cells and off the shift-mode delay cells in front of the
# reset pins, so that no repair shortens a removal path that only shift
# mode times: in run 23 the functional recovery repair shortened the logic
# shared with core_rst_n after such delay cells.
set_dont_touch [concat [get_cells $reset_leg_cells] [get_cells shift_hold_delay*]]
set out [open $out_dir/slss_eco_resets.txt w]
puts $out [join $reset_delays \n]
close $out
puts "eco: [join $reset_delays {; }]"

# ============================================================================
# Data paths
# ============================================================================
# Edited nets are estimated from Steiner trees, and every other net keeps
# its extracted parasitics. repair_timing takes global routes for edited
# nets on a routed design, and its rebuffering stopped there on a net whose
# route reached one of its two pins (RSZ-0074). The check that selects that
# source is therefore answered 'not routed' for the length of the repair.
if {!$sizing_round} {
    est::set_parasitics_src placement
    rename design_is_routed design_is_routed_db
    proc design_is_routed {args} {
        return 0
    }
}

# The setup margin covers the estimate of the edited nets, which read
# faster than their routed wires: in run 32 the second round's estimate
# left -0.118 ns (the reset path that the repair may not touch) with the
# capture unit's classify paths above it, and the routed edits read
# -0.259 ns on those paths.
set hold_margin  0.10
set setup_margin 0.15

# SRAM outputs. Each read register stands beside its SRAM pin, but run 23
# and run 24's first round left two ring SRAM outputs above their 27.56 fF
# limit on the routed wires (dout0[19] of ring 1 at 46.8 fF), which the
# repair below did not take up. An SRAM output whose extracted load is over
# its limit gets the read buffer of placement (flow/place.tcl) at its pin,
# with every load behind it.
set sram_output_buffer sky130_fd_sc_hd__buf_4
set sram_buffered {}
tee -variable cap_report {report_check_types -max_capacitance -violators}
foreach line [split $cap_report \n] {
    if {![regexp {^(\S+)\s+\S+\s+\S+\s+-\S+ \(VIOLATED\)} $line -> name]} {
        continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq "" || ![[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
        continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set net   [$iterm getNet]
    set loads {}
    foreach load [$net getITerms] {
        if {[$load isInputSignal]} {
            lappend loads [get_pins "[[$load getInst] getName]/[[$load getMTerm] getName]"]
        }
    }
    set box [$iterm getBBox]
    set location [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                       [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
    insert_buffer -buffer_cell $sram_output_buffer -net [get_nets [$net getName]] -load_pins $loads \
        -location $location -buffer_name eco_sram_read_buffer -net_name eco_sram_read
    lappend sram_buffered "$name: [llength $loads] loads behind a $sram_output_buffer"
}
puts "eco: [llength $sram_buffered] SRAM outputs over their capacitance limit buffered at the pin"

# Slew on extracted wires. The slew repair below judges every net that it
# visits on its Steiner estimate, so a net whose routed wire is slower
# than that estimate is never taken up: run 32 kept u_bank/u_capture/_5965_
# at 1.02 ns through both rounds, and its second round's routed edits left
# the net of _4786_ at 1.289 ns. A standard cell that drives a pin over its
# slew limit on this round's extracted parasitics takes the next drive
# strength of its function that is at least twice its own, or a buffer
# when it has none; a cell kept from repair is listed. Macro pins, whose
# limits sign-off lists of its own, are left.
proc drive_strengths {master_name} {
    if {![regexp {^(.*_)(\d+)$} $master_name -> base strength]} {
        return {}
    }
    set found {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[regexp "^[string map {. \\.} $base](\\d+)\$" [$master getName] -> other] && $other >= 2 * $strength} {
                lappend found [list $other [$master getName]]
            }
        }
    }
    return [lmap item [lsort -integer -index 0 $found] {lindex $item 1}]
}
set slew_buffer sky130_fd_sc_hd__buf_8
set slew_upsized {}
set slew_left {}
tee -variable slew_report {report_check_types -max_slew -violators}
set slew_drivers [dict create]
foreach line [split $slew_report \n] {
    if {![regexp {^(\S+)\s+(\S+)\s+(\S+)\s+-\S+ \(VIOLATED\)} $line -> name limit slew]} {
        continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq "" || [[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
        continue
    }
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
        continue
    }
    set driver [[$net getFirstOutput] getInst]
    if {[[$driver getMaster] isBlock]} {
        continue
    }
    if {![dict exists $slew_drivers [$driver getName]] || [dict get $slew_drivers [$driver getName]] < $slew} {
        dict set slew_drivers [$driver getName] $slew
    }
}
dict for {name slew} $slew_drivers {
    set inst [$block findInst $name]
    set master [[$inst getMaster] getName]
    set stronger [lsearch -all -inline -not -regexp [drive_strengths $master] \
        [join [lmap pattern $dont_use_cells {string map {* .*} $pattern}] |]]
    if {[$inst isDoNotTouch]} {
        lappend slew_left [format "%-40s %-32s %.3f" $name $master $slew]
        continue
    }
    # A cell of the strongest drive of its function (run 32's _5965_, an
    # o21ai_4) drives a buf_8 beside it, which takes every load.
    if {[llength $stronger] == 0} {
        set output ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                set output [$iterm getNet]
            }
        }
        set loads {}
        foreach iterm [$output getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            }
        }
        set location [lmap value [$inst getLocation] {ord::dbu_to_microns $value}]
        insert_buffer -buffer_cell $slew_buffer -net [get_nets [$output getName]] -load_pins $loads \
            -location $location -buffer_name eco_slew_buffer -net_name eco_slew
        lappend slew_upsized [format "%-40s %-32s %-32s %.3f" $name $master "$slew_buffer after it" $slew]
        continue
    }
    replace_cell $name [lindex $stronger 0]
    lappend slew_upsized [format "%-40s %-32s %-32s %.3f" $name $master [lindex $stronger 0] $slew]
}
set out [open $out_dir/slss_eco_slew.txt w]
puts $out "Drivers of pins over their slew limit on the extracted wires (ns, slow)"
puts $out [join $slew_upsized \n]
puts $out "\nLeft: kept from repair"
puts $out [join $slew_left \n]
close $out
puts "eco: [llength $slew_upsized] drivers of pins over their slew limit upsized, [llength $slew_left] left"

# The reset wires from core_rst_n across the die keep their routes. Such a
# long net that an edit touches is estimated from its Steiner tree from
# then on, and in the second pass of this stage on run 23 the estimate of
# the net into FIFO A's reset AND, once rebuffered, read 0.19 ns slower than
# its extraction: the recovery path there went from +0.016 ns to -0.172 ns,
# and the repair spent its passes on it and left the capture unit's misses
# as they were. The nets and buffers from the port up to the first other
# cells, and those cells, are kept from the timing repairs: a pin swap on
# FIFO A's reset AND stopped the third pass with ODB-0372 (disconnecting a
# pin of a net kept from repair), and the setup repair here swaps no pins.
# The mark is set after the slew repair, which must be free to buffer the
# test_mode net in front of the core reset synchronizer's mux, and is
# lifted for that repair where an earlier round left it.
set reset_tree {}
set nets [list [[$block findBTerm core_rst_n] getNet]]
while {[llength $nets]} {
    set net  [lindex $nets 0]
    set nets [lrange $nets 1 end]
    lappend reset_tree [get_nets [$net getName]]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal]} {
            continue
        }
        lappend reset_tree [get_cells [$inst getName]]
        if {[regexp {__(buf|clkbuf)_} [[$inst getMaster] getName]]} {
            lappend nets [[$inst findITerm X] getNet]
        }
    }
}
unset_dont_touch $reset_tree

# test_mode is held at 0 in the functional mode, and the repair passes over
# the nets that case analysis makes constant. Sign-off checks their slew
# all the same: run 23's test_mode net, one buf_8 driving the four clock and
# reset muxes of the receive domains up to 2,462 um away, had 1.64 ns at ss.
# The case analysis is lifted for the length of this repair.
if {!$sizing_round} {
    unset_case_analysis [get_ports test_mode]
    repair_design -slew_margin 10 -cap_margin 10 -max_utilization $max_utilization
    set_case_analysis 0 [get_ports test_mode]
}
set_dont_touch $reset_tree
puts "eco: [llength $reset_tree] nets and cells of the core reset's wires kept from the timing repairs"

# Buffer removal is left out: on run 23's routed database its first move
# stopped the repair with GRT-0703 (no routing segment at the pin position)
# in two passes of this stage.
# The third round only sizes up, judged on the extracted wires. Each
# earlier round's routed edits read slower than their estimate (run 33:
# +0.023 ns estimated in the third round, -0.182 ns routed, on the capture
# unit's classify paths), while sizing three cells on run 33's extracted
# wires, in a session that kept every net's parasitics, read +0.025 ns.
if {$sizing_round} {
    repair_timing -setup -sequence sizeup -setup_margin 0.05 -skip_buffer_removal -skip_pin_swap \
        -max_utilization $max_utilization
} else {
    repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal -skip_pin_swap \
        -max_utilization $max_utilization
    repair_timing -hold -setup_margin $setup_margin -hold_margin $hold_margin -max_utilization $max_utilization
    rename design_is_routed {}
    rename design_is_routed_db design_is_routed
}

# Spare cover. The repairs add repeaters along long wires, some of them
# farther than spare_reach from every group: run 32's rounds left two,
# wire41906 and wire42167. Such cells get groups of their own here, as in
# placement (flow/spare_groups.tcl), and legalization below places them.
source flow/spare_groups.tcl
spare_groups_from_db
set spare_groups_before [llength $spare_ties]
cover_repairs
puts "eco: [expr {[llength $spare_ties] - $spare_groups_before}] spare groups added for cells out of reach"
report_stage_summary $out_dir/slss_eco_estimate.txt "ECO edits, edited nets estimated"

# ============================================================================
# Legalize and route the edits
# ============================================================================
# Cells that were not edited stay locked through legalization, so that only
# new and resized cells move.
#
# The kit's DRC deck found 18 npc.2 markers (nitride poly cut spacing) in
# run 16, each where an and2_0 abuts a cell on its left whose cut reaches
# its right edge: the and2_0's cut stands 0.16 µm in from its own edge, and
# 0.27 µm are needed. Of the library's cells, and2_0 has 13 such left
# neighbours (a2111oi_0, a21boi_0, a222oi_1, a311oi_1, a32oi_1, buf_1,
# clkbuf_1, decap_12, o21ai_0, o21ai_1, sdfrbp_1 and two lpflow cells),
# found by abutting every pair of the library's layouts and checking the
# merged cuts at 0.27 µm; conb_1 already keeps a site free on both sides.
# The padding holds every and2_0 one site off its left neighbour, so each
# one that abuts a cell there is left free to move, not only those beside
# the cells above: a locked cell inside another's padding would stand as a
# placement error.
set npc_left_cells [lmap cell {
    a2111oi_0 a21boi_0 a222oi_1 a311oi_1 a32oi_1 buf_1 clkbuf_1 decap_12
    lpflow_clkbufkapwr_1 lpflow_decapkapwr_12 o21ai_0 o21ai_1 sdfrbp_1
} {string cat sky130_fd_sc_hd__ $cell}]
set_placement_padding -masters $npc_cell -left 1
set right_edges [dict create]
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    dict set right_edges "[$box xMax] [$box yMin]" [[$inst getMaster] getName]
}
set npc_moved {}
set locked {}
foreach inst [$block getInsts] {
    set name   [$inst getName]
    set master [[$inst getMaster] getName]
    if {$master eq $npc_cell} {
        set box  [$inst getBBox]
        set left "[$box xMin] [$box yMin]"
        if {[dict exists $right_edges $left]} {
            lappend npc_moved [list $name [dict get $right_edges $left]]
            continue
        }
    }
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq $master
        && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
set npc_risky [llength [lmap pair $npc_moved {
    if {[lindex $pair 1] in $npc_left_cells} {set pair} else continue
}]]
puts "eco: [llength $npc_moved] $npc_cell cells abut a cell on their left and are moved,\
    $npc_risky of them beside a cell that breaks npc.2"
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets whose pins were added, resized or moved lose their wires, and the
# router takes them again from the incremental guides.
set touched [dict create]
set edited 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]} {
        lassign [dict get $before $name] master location
        if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]} {
            continue
        }
    }
    incr edited
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
foreach net $rewired_nets {
    dict set touched [$net getName] $net
}
foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

puts "eco: [expr {[llength [$block getInsts]] - [dict size $before]}] instances added,\
    $edited added, resized or moved, [dict size $touched] nets of theirs rerouted"
global_route -end_incremental -congestion_report_file $out_dir/slss_eco_congestion.rpt
source flow/clock_layers.tcl
hold_clock_layers $out_dir/slss_eco_clock_layers.rpt

write_db $out_dir/slss_eco_edited.odb
