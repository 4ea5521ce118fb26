# ============================================================================
# clock_report.tcl
# Clock insertion and skew at one corner
# ============================================================================

source flow/config.tcl

set rx_insertion_limit   3.0
set core_insertion_limit 3.5
set core_skew_limit      0.7

proc fail {message} {
    puts "CLOCKS FAIL  $message"
    exit 1
}

source scripts/timing_setup.tcl

# Timing is updated in full first. A search from one receive pin on a cold
# timer did not finish in 20 minutes on the placed database.
report_worst_slack -max
report_worst_slack -min

# ============================================================================
# Clock arrivals
# ============================================================================
# Insertion is the late arrival at the active edge of a register's clock pin
# less the arrival at the clock port, so the fall edge of a receive clock
# counts from its own edge. Skew is the spread of those arrivals.
set tree_cells 0

proc insertion {pin} {
    global tree_cells
    set edge [expr {[string match *_N [$pin port_name]] ? "fall" : "rise"}]
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] $edge max]
    if {$path eq "NULL"} {
        fail "no clock reaches [get_full_name $pin]"
    }
    foreach step [$path pins] {
        set inst [$step instance]
        if {$inst ne "NULL" && [regexp {clkbuf|clkdlybuf} [get_property $inst ref_name]]} {
            incr tree_cells
        }
    }
    return [ns [expr {[$path arrival] - [[$path start_path] arrival]}]]
}

# The same registers are measured twice: with the SDC's timing derates,
# the basis on which the specification states its targets and on which the
# limits are judged, and without them, as the hand-off Liberty models
# publish the insertion to the chip.
proc measure {basis} {
    global rx_insertion_limit core_insertion_limit core_skew_limit
    set groups {}

    # Receive capture flops
    foreach {clock prefix} {RXCLK_A rxa RXCLK_B rxb} {
        set pins {}
        foreach port [get_ports [list ${prefix}_data* ${prefix}_frame]] {
            foreach path_end [find_timing_paths -from $port -path_delay max -group_path_count 64 -endpoint_path_count 1] {
                if {[get_name [$path_end target_clk]] ne $clock} continue
                set flop [[$path_end pin] instance]
                dict set pins [get_full_name $flop] [get_pins -of_objects $flop -filter "is_clock"]
            }
        }
        if {[dict size $pins] == 0} {
            fail "no capture flop found behind the $prefix pins"
        }
        set arrivals [lmap pin [dict values $pins] {insertion $pin}]
        lappend groups [list $clock "capture flops" [llength $arrivals] \
            [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $rx_insertion_limit {}]
    }

    # CORE_CLK registers
    set flops {}
    set macros {}
    foreach pin [all_registers -clock CORE_CLK -edge_triggered -clock_pins] {
        if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
            lappend macros [insertion $pin]
        } else {
            lappend flops [insertion $pin]
        }
    }
    if {[llength $flops] == 0} {
        fail "no register is clocked by CORE_CLK"
    }
    set all [concat $flops $macros]
    lappend groups [list CORE_CLK "flops" [llength $flops] \
        [tcl::mathfunc::min {*}$flops] [tcl::mathfunc::max {*}$flops] {} {}]
    if {[llength $macros]} {
        lappend groups [list CORE_CLK "macros" [llength $macros] \
            [tcl::mathfunc::min {*}$macros] [tcl::mathfunc::max {*}$macros] {} {}]
    }
    lappend groups [list CORE_CLK "all registers" [llength $all] \
        [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all] $core_insertion_limit $core_skew_limit]
    return [lmap group $groups {linsert $group 0 $basis}]
}

set groups [measure derated]
unset_timing_derate
# Updated in full again before the searches, as above.
report_worst_slack -max
report_worst_slack -min
lappend groups {*}[measure nominal]

# ============================================================================
# Report
# ============================================================================
set failures {}
set csv [open $out_dir/clocks_$corner.csv w]
set text [open $out_dir/clocks_$corner.txt w]
puts $csv "corner,basis,clock,registers,count,min_insertion_ns,max_insertion_ns,skew_ns,insertion_limit_ns,skew_limit_ns"

foreach channel [list stdout $text] {
    puts $channel "Clock insertion of $database at the $corner corner"
    puts $channel "Constraints $sdc, parasitics $parasitics"
    puts $channel ""
    puts $channel [format "%-8s %-9s %-14s %6s %10s %10s %8s %10s %10s" basis clock registers count "min ins" "max ins" skew "ins limit" "skew limit"]
}
foreach group $groups {
    lassign $group basis clock registers count low high insertion_limit skew_limit
    set skew [expr {$high - $low}]
    puts $csv [join [list $corner $basis $clock [string map {" " _} $registers] $count \
        [format %.3f $low] [format %.3f $high] [format %.3f $skew] $insertion_limit $skew_limit] ,]
    if {$basis ne "derated"} {
        set insertion_limit ""
        set skew_limit ""
    }
    set limits [lmap limit [list $insertion_limit $skew_limit] {
        if {$limit eq ""} {
            string cat "-"
        } else {
            format %.3f $limit
        }
    }]
    set line [format "%-8s %-9s %-14s %6d %10.3f %10.3f %8.3f %10s %10s" $basis $clock $registers $count $low $high $skew {*}$limits]
    foreach channel [list stdout $text] {
        puts $channel $line
    }
    if {$insertion_limit ne "" && $high > $insertion_limit} {
        lappend failures "$clock $registers insertion [format %.3f $high] ns over $insertion_limit ns"
    }
    if {$skew_limit ne "" && $skew > $skew_limit} {
        lappend failures "$clock $registers skew [format %.3f $skew] ns over $skew_limit ns"
    }
}
close $csv

if {$tree_cells == 0} {
    set failures [linsert $failures 0 "no clock tree is built (no clock buffer on any register's clock path)"]
}
if {[llength $failures]} {
    set result "CLOCKS FAIL  $corner: [join $failures {; }]"
} else {
    set result "CLOCKS PASS  $corner: receive insertion within $rx_insertion_limit ns, CORE_CLK within $core_insertion_limit ns and $core_skew_limit ns of skew, with the SDC's derates"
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
