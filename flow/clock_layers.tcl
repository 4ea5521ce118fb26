# ============================================================================
# clock_layers.tcl
# Clock tree nets held to the clock layers
# ============================================================================
# The global router holds a clock net that feeds no register to the clock
# layers in its first pass, but its overflow rounds lay segments of such a
# net again two layers lower at the same gcells, with no check of the
# net's layer range: on the baseline placement core_trunk_0_0 went from
# 338 um of met3 and 380 of met4 without those rounds to 338 um of met1
# and 373 of met2 with them. An incremental reroute of the net does not
# take it up again (the router reroutes none of them), so each met1 or met2
# segment of such a net is moved to the layer of its direction two above
# (met3 or met4), with a via stack at each end. Nets into register clock
# pins stay on the signal layers, as the router has them.

set clock_guide_limit  100.0

# Clock inputs of tree cells, by library function
set clock_tree_inputs {
    {__(clkbuf|clkinv|clkinvlp|buf|bufbuf|inv)_\d+$}                      A
    {__(clkdlybuf4s\d+|dlygate4sd\d|dlymetal6s\d+s|dlybuf4s\d+)_\d+$}   A
    {__(sdlclkp|dlclkp)_\d+$}                                           CLK
    {__mux2_\d+$}                                                       {A0 A1}
    {__diode_\d+$}                                                      DIODE
}

proc clock_tree_net {net} {
    global clock_tree_inputs
    if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} {
        return 0
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set master [[[$iterm getInst] getMaster] getName]
        set tree 0
        foreach {pattern pins} $clock_tree_inputs {
            if {[regexp $pattern $master] && [[$iterm getMTerm] getName] in $pins} {
                set tree 1
                break
            }
        }
        if {!$tree} {
            return 0
        }
    }
    return 1
}

# Guide length on each layer in microns. A box over one gcell is pin access
# or a via and counts nothing.
proc guide_lengths {net} {
    set block [ord::get_db_block]
    set lengths [dict create met1 0.0 met2 0.0 met3 0.0 met4 0.0]
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        set width  [expr {[$box xMax] - [$box xMin]}]
        set height [expr {[$box yMax] - [$box yMin]}]
        set layer  [[$guide getLayer] getName]
        if {[dict exists $lengths $layer]} {
            dict set lengths $layer [expr {[dict get $lengths $layer]
                + [$block dbuToMicrons [expr {max($width, $height) - min($width, $height)}]]}]
        }
    }
    return $lengths
}

proc clock_layer_misses {} {
    global clock_guide_limit
    set misses {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getWire] ne "NULL" || ![clock_tree_net $net]} continue
        set lengths [guide_lengths $net]
        set total [tcl::mathop::+ {*}[dict values $lengths]]
        if {$total > $clock_guide_limit && [dict get $lengths met1] + [dict get $lengths met2] > 0} {
            lappend misses $net
        }
    }
    return $misses
}

proc clock_layer_line {net} {
    set lengths [guide_lengths $net]
    format "%-44s %8.0f %8.0f %8.0f %8.0f" [$net getName] {*}[dict values $lengths]
}

# A wire guide has its own layer as via layer, a via guide the layer above.
proc raise_guides {net} {
    set tech [ord::get_db_tech]
    foreach guide [$net getGuides] {
        set layer [$guide getLayer]
        set name  [$layer getName]
        set box   [$guide getBox]
        set width  [expr {[$box xMax] - [$box xMin]}]
        set height [expr {[$box yMax] - [$box yMin]}]
        if {$name ni {met1 met2} || [[$guide getViaLayer] getName] ne $name || $width == $height} {
            continue
        }
        set target [$tech findRoutingLayer [expr {[$layer getRoutingLevel] + 2}]]
        set jumper [$guide isJumper]
        set congested [$guide isCongested]
        odb::dbGuide_destroy $guide
        set raised [odb::dbGuide_create $net $target $target $box $congested]
        $raised setIsJumper $jumper
        set size [expr {min($width, $height)}]
        if {$width > $height} {
            set ends [list [odb::new_Rect [$box xMin] [$box yMin] [expr {[$box xMin] + $size}] [$box yMax]] \
                           [odb::new_Rect [expr {[$box xMax] - $size}] [$box yMin] [$box xMax] [$box yMax]]]
        } else {
            set ends [list [odb::new_Rect [$box xMin] [$box yMin] [$box xMax] [expr {[$box yMin] + $size}]] \
                           [odb::new_Rect [$box xMin] [expr {[$box yMax] - $size}] [$box xMax] [$box yMax]]]
        }
        set level [$layer getRoutingLevel]
        foreach end $ends {
            foreach step {0 1} {
                set bottom [$tech findRoutingLayer [expr {$level + $step}]]
                set top    [$tech findRoutingLayer [expr {$level + $step + 1}]]
                odb::dbGuide_create $net $bottom $top $end 0
            }
        }
    }
}

proc hold_clock_layers {report} {
    set sink [open $report w]
    puts $sink [format "%-8s%-44s %8s %8s %8s %8s" guides net met1 met2 met3 met4]
    set misses [clock_layer_misses]
    puts "clock layers: [llength $misses] tree nets with guides below the clock layers raised"
    foreach net $misses {
        puts $sink "before  [clock_layer_line $net]"
        raise_guides $net
        puts $sink "after   [clock_layer_line $net]"
    }
    close $sink
    set misses [clock_layer_misses]
    if {[llength $misses] > 0} {
        error "[llength $misses] clock tree nets keep guides below the clock layers"
    }
}
