# ============================================================================
# liberty_compare.tcl
# Block Liberty against the block's own port timing
# ============================================================================

source flow/config.tcl

# OpenSTA writes one clock-to-output arc for each output, from the latest
# path, and a hold check at the chip uses it too. An output's hold is
# therefore given the spread between its earliest and latest paths.
set tolerance             0.010
set output_hold_tolerance 0.020

proc fail {message} {
    puts "LIBERTY FAIL  $message"
    exit 1
}

proc ns {seconds} {
    return [sta::time_sta_ui $seconds]
}

foreach name {CORNER SIDE OUT_DIR} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
set corner   $::env(CORNER)
set side     $::env(SIDE)
set out_dir  $::env(OUT_DIR)
set views    [expr {[info exists ::env(VIEWS)] && $::env(VIEWS) ne "" ? $::env(VIEWS) : "$build_dir/handoff"}]

set corners [dict create \
    slow    [list ss_100C_1v60 $slow_lib] \
    typical [list tt_025C_1v80 $typical_lib] \
    fast    [list ff_n40C_1v95 $fast_lib]]
if {![dict exists $corners $corner]} {
    fail "CORNER must be slow, typical or fast, not $corner"
}
lassign [dict get $corners $corner] corner_name cell_lib
if {$side ni {block model}} {
    fail "SIDE must be block or model, not $side"
}
file mkdir $out_dir
set block_csv $out_dir/block_$corner.csv

# One port of each interface, with its clock and the budget outside the block.
set compared {
    rxa_data[6]  RXCLK_A  input   {}   {}
    rxb_data[6]  RXCLK_B  input   {}   {}
    cmd_data[31] CORE_CLK input   7.0  0.0
    rpt_valid    CORE_CLK output  5.2  0.0
}

# ============================================================================
# Design
# ============================================================================
# The block is its final netlist with the extracted parasitics of the
# corner. The model is the block's Liberty cell, instantiated in a wrapper
# with the same ports.
set netlist $views/$design_top.v
if {$side eq "block"} {
    set spef $views/${design_top}_$corner_name.spef
    foreach file [concat $cell_lib $sram_libs $netlist $spef] {
        if {![file exists $file]} {
            fail "$file not found"
        }
    }
    read_liberty $cell_lib
    foreach lib $sram_libs {
        read_liberty $lib
    }
    read_verilog $netlist
    link_design $design_top
    read_spef $spef
    set source "$netlist with $spef"
} else {
    set model $views/${design_top}_$corner_name.lib
    foreach file [list $cell_lib $netlist $model $block_csv] {
        if {![file exists $file]} {
            fail "$file not found"
        }
    }

    set declarations {}
    set header [open $netlist]
    while {[gets $header line] >= 0} {
        if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+);} $line -> direction range name]} {
            lappend declarations [list $direction [string trim $range] $name]
        } elseif {[llength $declarations] && [regexp {^\s*(wire|sky130_)} $line]} {
            break
        }
    }
    close $header
    if {[llength $declarations] == 0} {
        fail "no port declaration found in $netlist"
    }
    set wrapper $out_dir/wrapper.v
    set sink [open $wrapper w]
    puts $sink "module slss_wrapper ([join [lmap port $declarations {lindex $port 2}] {, }]);"
    foreach port $declarations {
        lassign $port direction range name
        puts $sink "  $direction [string trim "$range $name"];"
    }
    puts $sink "  $design_top u_block ([join [lmap port $declarations {format .%s(%s) [lindex $port 2] [lindex $port 2]}] {, }]);"
    puts $sink "endmodule"
    close $sink

    read_liberty $cell_lib
    read_liberty $model
    read_verilog $wrapper
    link_design slss_wrapper
    set source $model
}

# ============================================================================
# Constraints
# ============================================================================
# The functional clocks, drivers, loads and derates. Port delays count from
# the clock edge at the pin in both sessions. The CORE_CLK budgets count
# from the mean clock arrival at the block's registers, which the block
# session measures and the model session takes from it, so that both time
# the same arrival.
create_clock -name CORE_CLK -period 13.0208 [get_ports core_clk]
create_clock -name RXCLK_A -period 32.552 -waveform {0 16.276} [get_ports rxclk_a]
create_clock -name RXCLK_B -period 32.552 -waveform {0 16.276} [get_ports rxclk_b]
set_clock_uncertainty -setup 0.40 [get_clocks CORE_CLK]
set_clock_uncertainty -setup 0.65 [get_clocks {RXCLK_A RXCLK_B}]
set_clock_uncertainty -hold  0.05 [all_clocks]
set_propagated_clock [all_clocks]

set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

set_timing_derate -early 0.95
set_timing_derate -late  1.05
set sram_cells [get_lib_cells -quiet */sky130_sram_*]
if {[llength $sram_cells]} {
    set_timing_derate -early -cell_delay 0.90 $sram_cells
    set_timing_derate -late  -cell_delay 1.10 $sram_cells
}

if {$side eq "block"} {
    source /opt/signoff/sdc.tcl
    set core_mean [mean_clock_arrival CORE_CLK]
} else {
    set source_csv [open $block_csv]
    gets $source_csv
    if {[gets $source_csv line] < 0 || ![regexp {^[^,]+,block,[^,]+,[^,]+,[^,]+,[^,]+,([-0-9.]+)$} $line -> core_mean]} {
        fail "$block_csv: unparsed line '$line'"
    }
    close $source_csv
}

foreach {port clock direction max min} $compared {
    set pins [get_ports $port]
    if {[llength $pins] != 1} {
        fail "port $port not found"
    }
    if {$clock ne "CORE_CLK"} {
        set_input_delay -clock $clock -max 15.076 $pins
        set_input_delay -clock $clock -min 1.2 $pins
        set_input_delay -clock $clock -clock_fall -add_delay -max 15.076 $pins
        set_input_delay -clock $clock -clock_fall -add_delay -min 1.2 $pins
    } elseif {$direction eq "input"} {
        set_input_delay -clock $clock -max [expr {$core_mean + $max}] $pins
        set_input_delay -clock $clock -min [expr {$core_mean + $min}] $pins
    } else {
        set_output_delay -clock $clock -max [expr {$max - $core_mean}] $pins
        set_output_delay -clock $clock -min [expr {$min - $core_mean}] $pins
    }
}

# ============================================================================
# Port slack
# ============================================================================
set rows {}
foreach {port clock direction max min} $compared {
    set slacks {}
    foreach delay {max min} {
        set worst ""
        set side_option [expr {$direction eq "input" ? "-from" : "-to"}]
        foreach path_end [find_timing_paths $side_option [get_ports $port] -path_delay $delay \
                              -group_path_count 16 -endpoint_path_count 1] {
            set slack [ns [$path_end slack]]
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
            }
        }
        if {$worst eq ""} {
            fail "no [expr {$delay eq "max" ? "setup" : "hold"}] path through $port"
        }
        lappend slacks $worst
    }
    lappend rows [list $port $clock {*}$slacks $direction]
}

set sink [open $out_dir/${side}_$corner.csv w]
puts $sink "corner,side,port,clock,setup_slack_ns,hold_slack_ns,core_mean_ns"
foreach row $rows {
    lassign $row port clock setup hold
    puts $sink [join [list $corner $side $port $clock [format %.3f $setup] [format %.3f $hold] [format %.3f $core_mean]] ,]
}
close $sink
if {$side eq "block"} {
    puts "LIBERTY  block slack of $source at $corner_name written to $out_dir/${side}_$corner.csv"
    exit 0
}

# ============================================================================
# Comparison
# ============================================================================
set block_rows {}
set source_csv [open $block_csv]
gets $source_csv
while {[gets $source_csv line] >= 0} {
    set fields [split $line ,]
    if {[llength $fields] != 7} {
        fail "$block_csv: unparsed line '$line'"
    }
    dict set block_rows [lindex $fields 2] [lrange $fields 4 5]
}
close $source_csv

set failures {}
set text [open $out_dir/compare_$corner.txt w]
set csv [open $out_dir/compare_$corner.csv w]
puts $csv "corner,port,clock,block_setup_ns,model_setup_ns,setup_difference_ns,block_hold_ns,model_hold_ns,hold_difference_ns"
foreach channel [list stdout $text] {
    puts $channel "Liberty $source against $netlist at $corner_name"
    puts $channel "CORE_CLK mean arrival at the block's registers [format %.3f $core_mean] ns, added to the budgets"
    puts $channel ""
    puts $channel [format "%-13s %-9s %9s %9s %9s %9s %9s %9s" port clock "setup blk" "setup lib" diff "hold blk" "hold lib" diff]
}
foreach row $rows {
    lassign $row port clock model_setup model_hold direction
    if {![dict exists $block_rows $port]} {
        fail "$block_csv has no row for $port"
    }
    lassign [dict get $block_rows $port] block_setup block_hold
    set setup_difference [expr {$model_setup - $block_setup}]
    set hold_difference [expr {$model_hold - $block_hold}]
    puts $csv [join [list $corner $port $clock \
        {*}[lmap value [list $block_setup $model_setup $setup_difference $block_hold $model_hold $hold_difference] {format %.3f $value}]] ,]
    set line [format "%-13s %-9s %9.3f %9.3f %9.3f %9.3f %9.3f %9.3f" $port $clock \
        $block_setup $model_setup $setup_difference $block_hold $model_hold $hold_difference]
    foreach channel [list stdout $text] {
        puts $channel $line
    }
    # A model that is more optimistic than the block hides misses at the top.
    foreach check {setup hold} difference [list $setup_difference $hold_difference] {
        set allowed [expr {$direction eq "output" && $check eq "hold" ? $output_hold_tolerance : $tolerance}]
        if {$difference > $allowed} {
            lappend failures "$port $check slack [format %.3f $difference] ns better in the Liberty"
        }
    }
}
close $csv

if {[llength $failures]} {
    set result "LIBERTY FAIL  $corner: [join $failures {; }]"
} else {
    set result "LIBERTY PASS  $corner: no port slack of the Liberty is more than $tolerance ns better than the block's\
                ($output_hold_tolerance ns at an output's hold)"
}
foreach channel [list stdout $text] {
    puts $channel ""
    puts $channel $result
}
close $text
exit [expr {[llength $failures] ? 1 : 0}]
