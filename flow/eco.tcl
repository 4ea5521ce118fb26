# ============================================================================
# eco.tcl
# Timing and electrical ECO on the routed database, on extracted parasitics
# ============================================================================
# The edits end in slss_eco_edited.odb, with the guides of every changed
# net; flow/eco_route.tcl routes them.

source flow/config.tcl
set out_dir $build_dir/eco
file mkdir $out_dir
set_thread_count $::env(FLOW_THREADS)

# ----------------------------------------------------------------------------
# Read
# ----------------------------------------------------------------------------
read_db $build_dir/route/slss_route.odb
source flow/analysis.tcl
source flow/timing_reports.tcl
set ::clock_tree_built 1
read_sdc constraints/slss_func.sdc
free_scan_enable

set_dont_use $dont_use_cells
set_placement_padding -masters $tie_cell -left 1 -right 1
set_routing_layers -signal $min_layer-$max_layer -clock $clock_layer-$max_layer

set block [ord::get_db_block]
set tech  [ord::get_db_tech]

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
# A clock buffer whose sinks see more than clock_slew_limit at the slow
# corner takes the next drive strength of its family. The limit stands for
# sign-off's 150 ps at the typical corner: clock edges on the routed trees
# of run 16 were 1.58 to 1.60 times slower at the slow corner, so 0.20 ns
# there is about 125 ps at typical. A sink whose driver is already the
# largest, at the end of a long branch, gets a buffer of its own beside it.
set clock_slew_limit 0.200
set clock_upsize {
    sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2
    sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4
    sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8
    sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16
}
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

set clock_resized {}
foreach net [clock_nets] {
    set inst   [[$net getFirstOutput] getInst]
    set master [[$inst getMaster] getName]
    if {![dict exists $clock_upsize $master]} {
        continue
    }
    set worst [tcl::mathfunc::max 0.0 {*}[dict values [sink_slews $net]]]
    if {$worst > $clock_slew_limit} {
        # The receive capture cells are kept from repair, but their size
        # follows the same edge limit. The clock then lands a little
        # earlier on both captures of a lane, which the lane report judges.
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
        && [[$inst getMaster] getName] ne [lindex $clock_upsize end]} {
        continue
    }
    # Register, gate and macro clock pins only; a buffer input of the tree
    # is left as it is. A net with more than sink_buffer_count sinks over
    # the limit is too heavy for buffers at its sinks, and is listed.
    set over {}
    foreach {pin slew} [sink_slews $net] {
        if {$slew > $clock_slew_limit && [lindex [split [get_full_name $pin] /] end] ne "A"} {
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

set out [open $out_dir/slss_eco_clock.txt w]
puts $out "Clock buffers upsized"
puts $out [format "%-40s %-28s %s" instance was "worst sink slew (ns, slow)"]
puts $out [join $clock_resized \n]
puts $out "\nSinks given a buffer of their own"
puts $out [format "%-40s %-28s %s" pin driver "slew (ns, slow)"]
puts $out [join $sink_buffers \n]
puts $out "\nNets left with sinks over the limit"
puts $out [join $sinks_left \n]
close $out
puts "eco: [llength $clock_resized] clock buffers upsized, [llength $sink_buffers] sinks buffered"

# ============================================================================
# Data paths
# ============================================================================
# Edited nets are estimated from Steiner trees, and every other net keeps
# its extracted parasitics. repair_timing takes global routes for edited
# nets on a routed design, and its rebuffering stopped there on a net whose
# route reached one of its two pins (RSZ-0074). The check that selects that
# source is therefore answered 'not routed' for the length of the repair.
est::set_parasitics_src placement
rename design_is_routed design_is_routed_db
proc design_is_routed {args} {
    return 0
}

set hold_margin  0.10
set setup_margin 0.05
repair_design -slew_margin 10 -cap_margin 10 -max_utilization $max_utilization
repair_timing -setup -setup_margin $setup_margin -max_utilization $max_utilization
repair_timing -hold -setup_margin $setup_margin -hold_margin $hold_margin -max_utilization $max_utilization

rename design_is_routed {}
rename design_is_routed_db design_is_routed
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

write_db $out_dir/slss_eco_edited.odb
