# ============================================================================
# sram_margin.tcl
# SRAM derate margin of each SRAM group at one corner
# ============================================================================

source flow/config.tcl

set late_bar  1.25
set early_bar 0.80
set late_cap  10.0
set step      0.005

proc fail {message} {
    puts "SRAM_MARGIN FAIL  $message"
    exit 1
}

set started [clock seconds]

# The SDC's derate commands are recorded as it is read, so that each group's
# SRAM derates can be put back after its search.
rename set_timing_derate sdc_timing_derate
proc set_timing_derate {args} {
    lappend ::sdc_derates $args
    sdc_timing_derate {*}$args
}
set sdc_derates {}
source scripts/timing_setup.tcl
rename set_timing_derate {}
rename sdc_timing_derate set_timing_derate

report_worst_slack -max
report_worst_slack -min

# ============================================================================
# SRAM groups
# ============================================================================
set groups {
    ring sky130_sram_2kbyte_1rw1r_32x512_8
    peer sky130_sram_1kbyte_1rw1r_32x256_8
}
foreach {group master} $groups {
    set lib_cells [get_lib_cells -quiet */$master]
    if {[llength $lib_cells] == 0} {
        fail "no Liberty cell $master"
    }
    set instances [get_cells -quiet -hierarchical -filter "ref_name == $master" *]
    if {[llength $instances] == 0} {
        fail "no $group SRAM ($master) in $database"
    }
    set clock_pins {}
    set data_pins {}
    foreach pin [get_pins -of_objects $instances -filter "direction == input"] {
        if {[get_property $pin is_clock]} {
            lappend clock_pins $pin
        } else {
            lappend data_pins $pin
        }
    }
    dict set found $group [dict create lib_cells $lib_cells count [llength $instances] \
        clock_pins $clock_pins data_pins $data_pins]
}

# ============================================================================
# Derate search
# ============================================================================
# OpenSTA's -cell_delay derate scales the SRAM's clock-to-dout arcs only and
# leaves its setup and hold checks as the Liberty gives them. Paths captured
# by an SRAM are therefore searched with the same factor on -cell_check as
# well, which scales the check values.
proc restore_derates {} {
    foreach {group info} $::found {
        set_timing_derate -early -cell_check 1.0 [dict get $info lib_cells]
        set_timing_derate -late  -cell_check 1.0 [dict get $info lib_cells]
    }
    foreach command $::sdc_derates {
        if {[llength $command] > 1 && [string is double [lindex $command end]] == 0} {
            set_timing_derate {*}$command
        }
    }
}

proc worst {group direction delay derate types} {
    set info [dict get $::found $group]
    set early_late [dict get {max -late min -early} $delay]
    restore_derates
    if {$derate ne ""} {
        foreach type $types {
            set_timing_derate $early_late -$type $derate [dict get $info lib_cells]
        }
    }
    # Timing is updated in full before the search. A search from the SRAM
    # pins on a timer whose derates had just changed ran for over 20 minutes.
    sta::worst_slack -$delay
    if {$direction eq "launched"} {
        set ends [find_timing_paths -from [dict get $info clock_pins] -path_delay $delay -group_path_count 1]
    } else {
        set ends [find_timing_paths -to [dict get $info data_pins] -path_delay $delay -group_path_count 1]
    }
    if {[llength $ends] == 0} {
        fail "no $delay path $direction by the $group SRAMs"
    }
    set end [lindex $ends 0]
    return [list [ns [$end slack]] [get_full_name [$end pin]]]
}

# The worst slack falls as a late derate rises and rises with an early one.
# The factor at which it first fails is bisected to the step, between the
# bar and the linear estimate of two timings (late), or the bar and 0 (early).
proc search {group direction delay types} {
    global late_bar early_bar late_cap step
    lassign [worst $group $direction $delay "" $types] sdc_slack endpoint
    set nominal [lindex [worst $group $direction $delay 1.0 $types] 0]
    set bar [expr {$delay eq "max" ? $late_bar : $early_bar}]
    set at_bar [lindex [worst $group $direction $delay $bar $types] 0]
    set slope [expr {($at_bar - $nominal) / ($bar - 1.0)}]
    set linear [expr {$slope == 0 ? "" : [format %.3f [expr {$bar - $at_bar / $slope}]]}]

    if {$delay eq "max"} {
        if {$at_bar < 0} {
            set pass 0.0
            set miss $bar
        } else {
            set miss [expr {$linear eq "" || $linear > $late_cap ? $late_cap : $linear + $step}]
            if {[lindex [worst $group $direction $delay $miss $types] 0] >= 0} {
                set miss $late_cap
                if {[lindex [worst $group $direction $delay $miss $types] 0] >= 0} {
                    return [list $sdc_slack $at_bar "above $late_cap" $linear $endpoint]
                }
            }
            set pass $bar
        }
    } else {
        if {$at_bar < 0} {
            set pass 1.0
            set miss $bar
            if {$nominal < 0} {
                return [list $sdc_slack $at_bar "at 1.0" $linear $endpoint]
            }
        } else {
            if {[lindex [worst $group $direction $delay 0.0 $types] 0] >= 0} {
                return [list $sdc_slack $at_bar "none" $linear $endpoint]
            }
            set pass $bar
            set miss 0.0
        }
    }
    while {abs($pass - $miss) > $step} {
        set middle [expr {($pass + $miss) / 2}]
        if {[lindex [worst $group $direction $delay $middle $types] 0] < 0} {
            set miss $middle
        } else {
            set pass $middle
        }
    }
    return [list $sdc_slack $at_bar [format %.3f $miss] $linear $endpoint]
}

# The slow corner is searched for setup with late derates and the fast
# corner for hold with early ones.
set delay [dict get {slow max fast min} $corner]
set check [dict get {max setup min hold} $delay]
set rows {}
foreach {group master} $groups {
    lappend rows [list $group $master launched  $check {*}[search $group launched $delay cell_delay]]
    lappend rows [list $group $master captured  $check {*}[search $group captured $delay {cell_delay cell_check}]]
}

# The same captured path with the bar on -cell_delay alone shows whether the
# SRAM's check moves without -cell_check.
set bar [expr {$delay eq "max" ? $late_bar : $early_bar}]
set check_moves {}
foreach {group master} $groups {
    set alone [lindex [worst $group captured $delay $bar cell_delay] 0]
    set both  [lindex [worst $group captured $delay $bar {cell_delay cell_check}] 0]
    lappend check_moves [format "%s %s slack %.3f ns with -cell_delay %s alone, %.3f ns with -cell_check too" \
        $group $check $alone $bar $both]
}

# ============================================================================
# Report
# ============================================================================
set failures {}
set csv  [open $out_dir/sram_margin_$corner.csv w]
set rst  [open $out_dir/sram_margin_$corner.rst w]
set text [open $out_dir/sram_margin_$corner.txt w]
puts $csv "corner,group,master,instances,paths,check,sdc_slack_ns,bar,slack_at_bar_ns,derate_to_fail,linear_estimate,endpoint"
puts $rst [format "%-6s %-9s %-6s %10s %6s %12s %14s %10s" ====== ========= ====== ========== ====== ============ ============== ==========]
puts $rst [format "%-6s %-9s %-6s %10s %6s %12s %14s %10s" Group Paths Check "SDC slack" Bar "Slack at bar" "Fails at" Linear]
puts $rst [format "%-6s %-9s %-6s %10s %6s %12s %14s %10s" ====== ========= ====== ========== ====== ============ ============== ==========]
foreach channel [list stdout $text] {
    puts $channel "SRAM derate margin of $database at the $corner corner"
    puts $channel "Constraints $sdc, parasitics $parasitics"
    puts $channel ""
    puts $channel [format "%-5s %-9s %-6s %10s %6s %12s %12s %10s" group paths check "sdc slack" bar "slack @bar" "fails at" linear]
}
foreach row $rows {
    lassign $row group master paths check sdc_slack at_bar fails linear endpoint
    set count [dict get $found $group count]
    set bar [expr {$check eq "setup" ? $late_bar : $early_bar}]
    puts $csv [join [list $corner $group $master $count $paths $check [format %.3f $sdc_slack] $bar \
        [format %.3f $at_bar] [string map {" " _} $fails] $linear $endpoint] ,]
    puts $rst [format "%-6s %-9s %-6s %10.3f %6.2f %12.3f %14s %10s" $group $paths $check $sdc_slack $bar $at_bar $fails $linear]
    set line [format "%-5s %-9s %-6s %10.3f %6.2f %12.3f %12s %10s" $group $paths $check $sdc_slack $bar $at_bar $fails $linear]
    foreach channel [list stdout $text] {
        puts $channel $line
        puts $channel "      worst endpoint $endpoint"
    }
    if {$at_bar < 0} {
        lappend failures "$group $paths $check fails at derate $fails, inside the bar of $bar"
    }
}
puts $rst [format "%-6s %-9s %-6s %10s %6s %12s %14s %10s" ====== ========= ====== ========== ====== ============ ============== ==========]
close $csv
close $rst

set runtime [expr {[clock seconds] - $started}]
if {[llength $failures]} {
    set result "SRAM_MARGIN FAIL  $corner: [join $failures {; }]"
} else {
    set result "SRAM_MARGIN PASS  $corner: every SRAM group meets $check at derate $bar"
}
foreach channel [list stdout $text] {
    puts $channel ""
    foreach line $check_moves {
        puts $channel "check  $line"
    }
    foreach failure $failures {
        puts $channel "miss  $failure"
    }
    puts $channel "runtime  $runtime s"
    puts $channel $result
}
close $text
exit [expr {[llength $failures] ? 1 : 0}]
