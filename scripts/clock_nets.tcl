# ============================================================================
# clock_nets.tcl
# Long CORE_CLK tree nets, estimated against extracted
# ============================================================================

source flow/config.tcl

set length_limit 500.0
set layers       {met1 met2 met3 met4}

proc fail {message} {
    puts "CLOCK NETS FAIL  $message"
    exit 1
}

foreach name {DATABASE SPEF OUT_DIR} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
set database $::env(DATABASE)
set spef     $::env(SPEF)
set out_dir  $::env(OUT_DIR)
set sdc      constraints/slss_func.sdc

foreach file [concat $database $spef $sdc $slow_lib $sram_libs] {
    if {![file exists $file]} {
        fail "$file not found"
    }
}
file mkdir $out_dir

# ============================================================================
# Session
# ============================================================================
read_db $database
source flow/analysis.tcl

set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
unset_timing_derate

set slow [sta::find_scene slow]
set block [ord::get_db_block]

# ============================================================================
# Tree
# ============================================================================
# Tree cells are found by library function, never by instance name, and
# the clock passes each through the pins given.
set tree_cells {
    {__(clkbuf|clkinv|clkinvlp|buf|bufbuf|inv)_\d+$}                      A
    {__(clkdlybuf4s\d+|dlygate4sd\d|dlymetal6s\d+s|dlybuf4s\d+)_\d+$}   A
    {__(sdlclkp|dlclkp)_\d+$}                                           CLK
    {__mux2_\d+$}                                                       {A0 A1}
}

proc tree_input {iterm} {
    global tree_cells
    set master [[[$iterm getInst] getMaster] getName]
    foreach {pattern pins} $tree_cells {
        if {[regexp $pattern $master] && [[$iterm getMTerm] getName] in $pins} {
            return 1
        }
    }
    return 0
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# Routed length on each layer in microns. A via leaves the path on the via's
# top layer.
proc layer_lengths {net} {
    global block
    set lengths {}
    set decoder [odb::dbWireDecoder]
    $decoder begin [$net getWire]
    set layer ""
    set last ""
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
                $odb::dbWireDecoder_VWIRE]} {
            set layer [[$decoder getLayer] getName]
            set last ""
        } elseif {$op == $odb::dbWireDecoder_TECH_VIA} {
            set layer [[[$decoder getTechVia] getTopLayer] getName]
        } elseif {$op == $odb::dbWireDecoder_VIA} {
            set layer [[[$decoder getVia] getTopLayer] getName]
        } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
            lassign [expr {$op == $odb::dbWireDecoder_POINT ? [$decoder getPoint] : [$decoder getPoint_ext]}] x y
            if {$last ne ""} {
                lassign $last x0 y0
                dict incr lengths $layer [expr {abs($x - $x0) + abs($y - $y0)}]
            }
            set last [list $x $y]
        }
    }
    return [dict map {layer length} $lengths {$block dbuToMicrons $length}]
}

# Breadth first from the port, so that each net gets its level
set port [$block findBTerm core_clk]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    fail "no port core_clk with a net"
}
set nets {}
set visited {}
set queue [list [list [$port getNet] 0]]
set mux_level ""
set routed 0
while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net level
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || ![tree_input $iterm]} continue
        set inst [$iterm getInst]
        if {[dict exists $visited [$inst getName]]} continue
        dict set visited [$inst getName] 1
        if {$mux_level eq "" && [regexp {__mux2_\d+$} [[$inst getMaster] getName]]} {
            set mux_level [expr {$level + 1}]
        }
        set child [output_net $inst]
        if {$child ne "NULL"} {
            lappend queue [list $child [expr {$level + 1}]]
            dict set nets [$child getName] [list $child [expr {$level + 1}] [[$inst getMaster] getName]]
        }
    }
    if {[$net getWire] ne "NULL"} {
        set routed 1
    }
}
if {$mux_level eq ""} {
    fail "no clock mux behind core_clk"
}
if {!$routed} {
    fail "$database has no routed CORE_CLK tree net"
}

set long_nets {}
dict for {name entry} $nets {
    lassign $entry net level master
    if {[$net getWire] eq "NULL"} continue
    set lengths [layer_lengths $net]
    set total [tcl::mathop::+ 0 {*}[dict values $lengths]]
    if {$total > $length_limit} {
        dict set long_nets $name [dict create level [expr {$level - $mux_level}] master [regsub {^.*__} $master ""] \
            lengths $lengths length $total]
    }
}
puts "CLOCK NETS  [dict size $nets] CORE_CLK tree nets, [dict size $long_nets] over $length_limit um of routed wire"
if {[dict size $long_nets] == 0} {
    fail "no CORE_CLK tree net over $length_limit um"
}

# ============================================================================
# Net delay and slew
# ============================================================================
# The net delay is the late arrival at the worst load pin less that at the
# driver pin, for the same edge. Antenna diodes are left out of the loads.
# Arrivals and slews come in the user's units, ns.
proc measure {names} {
    global slow
    set figures {}
    foreach name $names {
        set net [sta::find_net $name]
        if {$net eq "NULL"} {
            fail "OpenSTA has no net $name"
        }
        set driver ""
        set loads {}
        foreach pin [get_pins -of_objects $net] {
            if {[$pin is_driver]} {
                set driver $pin
            } elseif {![string match *diode* [get_property [$pin instance] ref_name]]} {
                lappend loads $pin
            }
        }
        if {$driver eq "" || [llength $loads] == 0} {
            fail "$name has no driver or no load"
        }
        set delay ""
        foreach load $loads {
            foreach edge {rise fall} {
                set from [get_property $driver arrival_max_$edge]
                set to   [get_property $load arrival_max_$edge]
                if {$from eq "" || $to eq "" || [string match *INF* "$from $to"]} {
                    fail "no clock arrival on $name"
                }
                if {$delay eq "" || $to - $from > $delay} {
                    set delay [expr {$to - $from}]
                    set worst $load
                }
            }
        }
        dict set figures $name [dict create driver [get_full_name $driver] fanout [llength $loads] \
            worst_load [get_full_name $worst] delay $delay slew [get_property $worst slew_max] \
            capacitance [expr {[$net wire_capacitance $slow max] * 1e12}]]
    }
    return $figures
}

# Timing is updated in full before the pins are read, as in clock_report.tcl.
estimate_parasitics -placement
report_worst_slack -max
set estimated [measure [dict keys $long_nets]]

read_spef -corner slow $spef
report_worst_slack -max
set extracted [measure [dict keys $long_nets]]

# ============================================================================
# Extracted resistance
# ============================================================================
# The net's resistance is the sum of its SPEF resistors, its capacitance
# the total on its D_NET line.
proc spef_totals {spef names} {
    set wanted {}
    foreach name $names {
        dict set wanted $name 1
    }
    set scale {C 1.0 R 1.0}
    set index {}
    set totals {}
    set section ""
    set current ""
    set channel [open $spef]
    fconfigure $channel -buffersize 1048576
    while {[gets $channel line] >= 0} {
        if {[string index $line 0] eq "*"} {
            regexp {^(\S+)\s*(\S*)\s*(\S*)} $line -> key first second
            switch -- $key {
                *C_UNIT   { dict set scale C [expr {$first * [dict get {PF 1.0 FF 1e-3} $second]}] }
                *R_UNIT   { dict set scale R [expr {$first * [dict get {OHM 1.0 KOHM 1e3} $second]}] }
                *NAME_MAP { set section map }
                *D_NET {
                    set name [expr {[dict exists $index $first] ? [dict get $index $first] : $first}]
                    set current [expr {[dict exists $wanted $name] ? $name : ""}]
                    if {$current ne ""} {
                        dict set totals $current [dict create C [expr {$second * [dict get $scale C]}] R 0.0]
                    }
                    set section ""
                }
                *RES    { set section res }
                *END    { set section ""; set current "" }
                default {
                    if {$section eq "map" && [dict exists $wanted $first]} {
                        dict set index $key $first
                    } elseif {$section ne "map"} {
                        set section ""
                    }
                }
            }
        } elseif {$section eq "res" && $current ne ""} {
            set ohms [expr {[lindex [regexp -all -inline {\S+} $line] 3] * [dict get $scale R]}]
            dict set totals $current R [expr {[dict get $totals $current R] + $ohms}]
        }
    }
    close $channel
    foreach name $names {
        if {![dict exists $totals $name]} {
            fail "$name is not in $spef"
        }
    }
    return $totals
}

set totals [spef_totals $spef [dict keys $long_nets]]

# ============================================================================
# Report
# ============================================================================
proc rst_table {rows} {
    set widths {}
    foreach row $rows {
        set column 0
        foreach cell $row {
            set width [string length $cell]
            if {$column >= [llength $widths]} {
                lappend widths $width
            } elseif {$width > [lindex $widths $column]} {
                lset widths $column $width
            }
            incr column
        }
    }
    set rule [join [lmap width $widths {string repeat = $width}] "  "]
    set lines [list $rule]
    foreach row $rows {
        lappend lines [string trimright [join [lmap cell $row width $widths {format "%-${width}s" $cell}] "  "]]
        if {[llength $lines] == 2} {
            lappend lines $rule
        }
    }
    lappend lines $rule
    return [join $lines \n]
}

set order [lsort -real -decreasing -index 0 [lmap name [dict keys $long_nets] {
    list [dict get $long_nets $name length] $name
}]]
set names [lmap entry $order {lindex $entry 1}]

set header [list net driver master depth fanout length_um {*}[lmap layer $layers {string cat ${layer}_um}] other_um \
    est_delay_ns ext_delay_ns est_slew_ns ext_slew_ns est_wire_c_pf ext_c_pf ext_r_ohm ext_r_ohm_per_um]
set rows {}
foreach name $names {
    set wire [dict get $long_nets $name]
    set lengths [dict get $wire lengths]
    set estimate [dict get $estimated $name]
    set extract [dict get $extracted $name]
    set total [dict get $totals $name]
    set other [tcl::mathop::+ 0 {*}[dict values [dict remove $lengths {*}$layers]]]
    lappend rows [list $name [dict get $extract driver] [dict get $wire master] [dict get $wire level] \
        [dict get $extract fanout] [format %.0f [dict get $wire length]] \
        {*}[lmap layer $layers {format %.0f [expr {[dict exists $lengths $layer] ? [dict get $lengths $layer] : 0}]}] \
        [format %.0f $other] \
        [format %.3f [dict get $estimate delay]] [format %.3f [dict get $extract delay]] \
        [format %.3f [dict get $estimate slew]] [format %.3f [dict get $extract slew]] \
        [format %.3f [dict get $estimate capacitance]] [format %.3f [dict get $total C]] \
        [format %.0f [dict get $total R]] [format %.3f [expr {[dict get $total R] / [dict get $wire length]}]]]
}

set sink [open $out_dir/clock_nets.csv w]
puts $sink "# Generated by scripts/clock_nets.tcl from $database and $spef"
puts $sink [join $header ,]
foreach row $rows {
    puts $sink [join $row ,]
}
close $sink

set short_header {net driver master depth fanout length met1 met2 met3 met4 other "est delay" "ext delay" \
    "est slew" "ext slew" "est wire C" "ext C" "ext R" "ext R/um"}
set sink [open $out_dir/clock_nets.rst w]
puts $sink ".. Generated by scripts/clock_nets.tcl."
puts $sink ""
puts $sink "CORE_CLK tree nets over [format %.0f $length_limit] um of routed wire in ``$database``, slow corner without\
    derates. Lengths are in um, delays and slews in ns, capacitance in pF and resistance in ohm. The estimate\
    is the placement estimate with the flow's clock wire RC, the extraction is ``$spef``. Delay runs from the\
    driver pin to the worst load pin, and slew is taken at that load."
puts $sink ""
puts $sink [rst_table [linsert [lmap row $rows {lreplace $row 1 1 [regsub {/[^/]+$} [lindex $row 1] ""]}] 0 $short_header]]
close $sink

puts [format "%-28s %-14s %6s %6s %6s %6s %7s %7s %7s %7s %6s %6s %6s" net master length met3 met4 \
    "est d" "ext d" "est s" "ext s" "ext C" "ext R" R/um fanout]
foreach row $rows {
    lassign $row name driver master level fanout length met1 met2 met3 met4 other \
        est_delay ext_delay est_slew ext_slew est_c ext_c ext_r r_per_um
    puts [format "%-28s %-14s %6s %6s %6s %6s %7s %7s %7s %7s %6s %6s %6s" $name $master $length $met3 $met4 \
        $est_delay $ext_delay $est_slew $ext_slew $ext_c $ext_r $r_per_um $fanout]
}
puts "CLOCK NETS  [llength $rows] nets written to $out_dir/clock_nets.csv and $out_dir/clock_nets.rst"
