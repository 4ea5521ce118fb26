# ============================================================================
# place_guides.tcl
# Registers held for global placement: the command decoder's at the south
# edge and the SRAM read registers at their pins
# ============================================================================

# ----------------------------------------------------------------------------
# Command decoder at its pins
# ----------------------------------------------------------------------------
# The command port's 7.0 ns input delay leaves 6.0 ns inside the block.
# Placed freely, u_cmd went to the north-west arm beside the manager, about
# 1,000 um from its south pins (centroid at 914, 1,351 um after global
# placement, run 21), and every setup miss of run 21 ran from cmd_data into
# it: 0.70 ns of pin wire ahead of the decoder. The packet state machine's
# registers (state, word counters, request flags, ready and error) are the
# ends of the decoder's deep paths, and they are held for global placement
# in a few spaced rows over the command pins, so that the header decode
# between the pins and them follows them to the south edge. The payload
# buffer, the configuration registers and the read value are captured
# straight from the port or from registered fields, and stay free: held
# too, the unit's 490 registers packed the band over the pins so densely
# that global routing overflowed 106 gcell edges there (run 23, first pass).
# Two earlier forms did not serve. A fence (an exclusive region with the
# unit as its group) left the region's target density at -0.01 (GPL-0302)
# and its overflow at 1.01 for 900 iterations while the rest converged.
set cmd_unit        u_cmd
set cmd_pins        cmd_*
set cmd_free        {buffer* cfg* read_value*}
set cmd_band_offset 20.0

proc anchor_unit_registers {prefix pins free offset} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set registers {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![string match "$prefix/*" $name] || ![string match "*__*df*" [[$inst getMaster] getName]]} {
            continue
        }
        set local [string range $name [string length $prefix/] end]
        set held 1
        foreach pattern $free {
            if {[string match $pattern $local]} {
                set held 0
            }
        }
        if {$held} {
            lappend registers $inst
        }
    }
    if {[llength $registers] == 0} {
        error "no register of $prefix to place"
    }
    set xs {}
    foreach bterm [$block getBTerms] {
        if {[string match $pins [$bterm getName]]} {
            set box [$bterm getBBox]
            lappend xs [$box xMin]
        }
    }
    if {[llength $xs] == 0} {
        error "no pin matches $pins for the registers of $prefix"
    }
    set x0 [tcl::mathfunc::min {*}$xs]
    set width [expr {[tcl::mathfunc::max {*}$xs] - $x0}]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
    set y0 [expr {[[$block getCoreArea] yMin] + round($offset * $dbu / $row_height) * $row_height}]
    set register_width [tcl::mathfunc::max {*}[lmap inst $registers {[$inst getMaster] getWidth}]]
    set columns [expr {max(1, $width / (2 * $register_width))}]
    set index 0
    set named [lsort -dictionary -index 0 [lmap inst $registers {list [$inst getName] $inst}]]
    foreach pair $named {
        set inst [lindex $pair 1]
        set x [expr {$x0 + ($index % $columns) * $width / $columns}]
        set x [expr {$x / $site_width * $site_width}]
        set y [expr {$y0 + ($index / $columns) * 2 * $row_height}]
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        incr index
    }
    set rows [expr {([llength $registers] + $columns - 1) / $columns}]
    puts [format "registers of %s: %d held in %d rows of %d over %.1f to %.1f um, from %.1f um up" \
        $prefix [llength $registers] $rows $columns [expr {double($x0) / $dbu}] \
        [expr {double($x0 + $width) / $dbu}] [expr {double($y0) / $dbu}]]
    return $registers
}

# ----------------------------------------------------------------------------
# SRAM read registers at their pins
# ----------------------------------------------------------------------------
# The ring reads have half a cycle, so each read is registered beside its
# macro. Placed freely, the read registers of the ring SRAMs went 500 to
# 640 um away towards their readers, and the read nets between, with the
# antenna diodes that their length drew, made most of run 21's slew misses.
# Every SRAM output whose only load is a register's D pin gets that
# register placed just outside the pin halo, in line with its pin, and held
# for global placement (the halo is the floorplan's hard blockage around
# the macro, deeper on the pin edges), so that the readers are drawn to it and the long
# wire is driven by the register with a whole cycle. Where the pins are
# closer than a register's width, the registers take turns between rows.
proc place_read_registers {edge_halo side_halo} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set held {}
    foreach macro [$block getInsts] {
        if {![[$macro getMaster] isBlock]} {
            continue
        }
        set box [$macro getBBox]
        set by_edge [dict create]
        foreach iterm [$macro getITerms] {
            set net [$iterm getNet]
            if {![$iterm isOutputSignal] || $net eq "NULL"} {
                continue
            }
            set loads [lmap load [$net getITerms] {
                if {[$load isInputSignal]} { set load } else continue
            }]
            if {[llength $loads] != 1} {
                continue
            }
            set load [lindex $loads 0]
            set register [$load getInst]
            if {[[$load getMTerm] getName] ne "D" || ![string match "*__*df*" [[$register getMaster] getName]]} {
                continue
            }
            lassign [$iterm getAvgXY] found x y
            set edges [list [expr {$x - [$box xMin]}] west [expr {[$box xMax] - $x}] east \
                            [expr {$y - [$box yMin]}] south [expr {[$box yMax] - $y}] north]
            set edge [lindex [lsort -integer -stride 2 -index 0 $edges] 1]
            dict lappend by_edge $edge [list $x $y $register]
        }
        dict for {edge pins} $by_edge {
            set along [expr {$edge in {south north} ? 0 : 1}]
            set pins [lsort -integer -index $along $pins]
            set pitch {}
            for {set index 1} {$index < [llength $pins]} {incr index} {
                lappend pitch [expr {[lindex $pins $index $along] - [lindex $pins [expr {$index - 1}] $along]}]
            }
            set pitch [expr {[llength $pitch] ? [tcl::mathfunc::min {*}$pitch] : 1 << 30}]
            set index 0
            foreach pin $pins {
                lassign $pin x y register
                set master [$register getMaster]
                set width  [$master getWidth]
                set height [$master getHeight]
                set rows [expr {$edge in {south north} ? int(ceil(double($width + $dbu) / $pitch))
                                                       : int(ceil(double($height) / $pitch))}]
                set row [expr {$index % max(1, $rows)}]
                set halo [expr {$edge in {south north} ? $edge_halo : $side_halo}]
                set gap [expr {round($halo * $dbu) + $dbu}]
                switch $edge {
                    north { set place [list [expr {$x - $width / 2}] [expr {[$box yMax] + $gap + $row * $height}]] }
                    south { set place [list [expr {$x - $width / 2}] [expr {[$box yMin] - $gap - ($row + 1) * $height}]] }
                    east  { set place [list [expr {[$box xMax] + $gap + $row * ($width + $dbu)}] [expr {$y - $height / 2}]] }
                    west  { set place [list [expr {[$box xMin] - $gap - ($row + 1) * ($width + $dbu)}] [expr {$y - $height / 2}]] }
                }
                $register setLocation {*}$place
                $register setPlacementStatus FIRM
                lappend held $register
                incr index
            }
        }
    }
    puts "read registers: [llength $held] placed beside their SRAM pins"
    return $held
}
