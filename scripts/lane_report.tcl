# ============================================================================
# lane_report.tcl
# Receive lane margins, skew and insertion at one corner
# ============================================================================

source flow/config.tcl

set spread_limit    0.4
set insertion_limit 3.0

proc fail {message} {
    puts "LANES FAIL  $message"
    exit 1
}

source scripts/timing_setup.tcl

# ============================================================================
# Lanes
# ============================================================================
# Skew is the data delay from the lane pin to D less the clock delay from
# the clock pin to CK. The setup figure pairs late data with an early clock,
# the hold figure early data with a late clock. Insertion is the late clock
# delay of the hold check, counted from the capturing edge at the pin.
# Timing is updated in full first. A search from one receive pin on a cold
# timer did not finish in 20 minutes on the placed database.
report_worst_slack -max
report_worst_slack -min

set rows {}
set tree_cells 0
foreach {clock prefix} {RXCLK_A rxa RXCLK_B rxb} {
    set lanes {}
    for {set bit 0} {$bit < 12} {incr bit} {
        lappend lanes "${prefix}_data\[$bit\]"
    }
    lappend lanes ${prefix}_frame

    foreach lane $lanes {
        set port [get_ports -quiet $lane]
        if {$port eq ""} {
            fail "port $lane not found"
        }
        set found {}
        foreach {delay check} {max setup min hold} {
            foreach path_end [find_timing_paths -from $port -path_delay $delay -group_path_count 64 -endpoint_path_count 1] {
                if {[get_name [$path_end target_clk]] ne $clock} continue
                set edge [expr {[[$path_end target_clk_edge] transition] eq "^" ? "rise" : "fall"}]
                set flop [get_full_name [[$path_end pin] instance]]
                set data [$path_end path]
                set clock_path [$path_end target_clk_path]
                set data_delay  [expr {[$data arrival] - [[$data start_path] arrival]}]
                set clock_delay [expr {[$clock_path arrival] - [[$clock_path start_path] arrival]}]
                foreach pin [$clock_path pins] {
                    set inst [$pin instance]
                    if {$inst ne "NULL" && [regexp {clkbuf|clkdlybuf} [get_property $inst ref_name]]} {
                        incr tree_cells
                    }
                }
                dict set found [list $edge $flop] $check \
                    [list [ns [$path_end slack]] [ns [expr {$data_delay - $clock_delay}]] [ns $clock_delay]]
            }
        }
        foreach edge {rise fall} {
            set flops [dict filter $found key [list $edge *]]
            if {[dict size $flops] == 0} {
                fail "$lane has no capture flop on the $edge edge of $clock"
            }
            dict for {key checks} $flops {
                if {![dict exists $checks setup] || ![dict exists $checks hold]} {
                    fail "$lane to [lindex $key 1] lacks a setup or hold check"
                }
                lassign [dict get $checks setup] setup_slack setup_skew
                lassign [dict get $checks hold] hold_slack hold_skew insertion
                lappend rows [list $prefix $lane {*}$key $setup_slack $hold_slack $setup_skew $hold_skew $insertion]
            }
        }
    }
}

# ============================================================================
# Spread, insertion and report
# ============================================================================
set failures {}
set csv [open $out_dir/lanes_$corner.csv w]
set text [open $out_dir/lanes_$corner.txt w]
puts $csv "corner,port,lane,edge,capture_register,setup_margin_ns,hold_margin_ns,data_clock_setup_ns,data_clock_hold_ns,clock_insertion_ns"

set header [format "%-6s %-13s %-5s %9s %9s %11s %11s %9s  %s" \
    port lane edge setup hold "skew setup" "skew hold" insertion "capture flop"]
foreach channel [list stdout $text] {
    puts $channel "Receive lanes of $database at the $corner corner"
    puts $channel "Constraints $sdc, parasitics $parasitics"
    if {$tree_cells == 0} {
        puts $channel "Note: no clock buffer lies on any capture clock path, so no clock tree is built yet."
    }
    puts $channel ""
    puts $channel $header
}
foreach row $rows {
    lassign $row prefix lane edge flop setup_slack hold_slack setup_skew hold_skew insertion
    puts $csv [join [list $corner $prefix $lane $edge $flop \
        {*}[lmap value [list $setup_slack $hold_slack $setup_skew $hold_skew $insertion] {format %.3f $value}]] ,]
    set line [format "%-6s %-13s %-5s %9.3f %9.3f %11.3f %11.3f %9.3f  %s" $prefix $lane $edge \
        $setup_slack $hold_slack $setup_skew $hold_skew $insertion $flop]
    foreach channel [list stdout $text] {
        puts $channel $line
    }
    if {$setup_slack < 0} {
        lappend failures "$lane $edge setup margin [format %.3f $setup_slack] ns"
    }
    if {$hold_slack < 0} {
        lappend failures "$lane $edge hold margin [format %.3f $hold_slack] ns"
    }
}
close $csv

# ----------------------------------------------------------------------------
# Each port and edge
# ----------------------------------------------------------------------------
set summary [open $out_dir/lanes_summary_$corner.csv w]
puts $summary "corner,port,edge,lanes,worst_setup_ns,worst_hold_ns,spread_setup_ns,spread_hold_ns,spread_limit_ns,insertion_min_ns,insertion_max_ns,insertion_limit_ns"
foreach channel [list stdout $text] {
    puts $channel ""
    puts $channel [format "%-6s %-5s %5s %9s %9s %9s %9s %7s %9s %9s %7s" \
        port edge lanes setup hold "spr setup" "spr hold" limit "ins min" "ins max" limit]
}
foreach prefix {rxa rxb} {
    foreach edge {rise fall} {
        set selected [lmap row $rows {
            if {[lindex $row 0] ne $prefix || [lindex $row 2] ne $edge} continue
            set row
        }]
        set lanes [llength [lsort -unique [lmap row $selected {lindex $row 1}]]]
        set figures {}
        foreach {name column} {setup 4 hold 5 skew_setup 6 skew_hold 7 insertion 8} {
            set values [lmap row $selected {lindex $row $column}]
            dict set figures $name [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
        }
        set worst_setup [lindex [dict get $figures setup] 0]
        set worst_hold  [lindex [dict get $figures hold] 0]
        set spreads [lmap name {skew_setup skew_hold} {
            lassign [dict get $figures $name] low high
            expr {$high - $low}
        }]
        lassign [dict get $figures insertion] insertion_min insertion_max
        puts $summary [join [list $corner $prefix $edge $lanes \
            [format %.3f $worst_setup] [format %.3f $worst_hold] \
            {*}[lmap value $spreads {format %.3f $value}] [format %.3f $spread_limit] \
            [format %.3f $insertion_min] [format %.3f $insertion_max] [format %.3f $insertion_limit]] ,]
        set line [format "%-6s %-5s %5d %9.3f %9.3f %9.3f %9.3f %7.3f %9.3f %9.3f %7.3f" $prefix $edge $lanes \
            $worst_setup $worst_hold {*}$spreads $spread_limit $insertion_min $insertion_max $insertion_limit]
        foreach channel [list stdout $text] {
            puts $channel $line
        }
        foreach check {setup hold} spread $spreads {
            if {$spread > $spread_limit} {
                lappend failures "$prefix $edge $check skew spread [format %.3f $spread] ns"
            }
        }
        if {$insertion_max > $insertion_limit} {
            lappend failures "$prefix $edge clock insertion [format %.3f $insertion_max] ns"
        }
    }
}
close $summary

if {[llength $failures]} {
    set result "LANES FAIL  $corner: [llength $failures] misses, first [lindex $failures 0]"
} else {
    set result "LANES PASS  $corner: [llength $rows] capture flops, every margin positive, every spread within $spread_limit ns, insertion within $insertion_limit ns"
}
foreach channel [list stdout $text] {
    puts $channel ""
    foreach failure $failures {
        puts $channel "miss  $failure"
    }
    puts $channel $result
}
close $text
exit [expr {[llength $failures] ? 1 : 0}]
