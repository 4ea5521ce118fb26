# ============================================================================
# spare_groups.tcl
# Spare cell groups: free places, cover, making and report
# ============================================================================
# Sourced by flow/spares.tcl, which lays out the groups in placement, and by
# flow/eco.tcl, which covers the cells that each ECO round adds.

set block [ord::get_db_block]
set db    [ord::get_db]

if {abs($spare_pitch - 2.0 * $spare_dense_pitch) > 1e-6} {
    error "spare_pitch ($spare_pitch um) must be twice spare_dense_pitch ($spare_dense_pitch um), since both grids share the group indices"
}

# ----------------------------------------------------------------------------
# Free places
# ----------------------------------------------------------------------------
# A group needs rows all round its point and no blockage near it, which
# keeps it off the SRAMs, their halos and the notch. Grid points also keep
# out of the soft-blocked channels between the SRAMs, but a group for the
# read registers that stand there may go in. The box is about the spread of
# a legalized group.
set spare_box_x [ord::microns_to_dbu 20.0]
set spare_box_y [ord::microns_to_dbu 8.0]

set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set row_base   ""
set row_spans  [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax]]
    if {$row_base eq "" || [$box yMin] < $row_base} {
        set row_base [$box yMin]
    }
}

set keep_out  {}
set soft_keep {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$blockage isSoft]} {
        lappend soft_keep [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } else {
        lappend keep_out [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set grid_keep_out [concat $keep_out $soft_keep]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend keep_out [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

proc in_rows {x y} {
    global row_height row_base row_spans
    set row_y [expr {$row_base + (($y - $row_base) / $row_height) * $row_height}]
    if {$y < $row_base || ![dict exists $row_spans $row_y]} {
        return 0
    }
    foreach span [dict get $row_spans $row_y] {
        if {$x >= [lindex $span 0] && $x <= [lindex $span 1]} {
            return 1
        }
    }
    return 0
}

proc spare_place_free {x y} {
    global spare_box_x spare_box_y active_keep_out
    set x_min [expr {$x - $spare_box_x}]
    set x_max [expr {$x + $spare_box_x}]
    set y_min [expr {$y - $spare_box_y}]
    set y_max [expr {$y + $spare_box_y}]
    foreach {corner_x corner_y} [list $x_min $y_min $x_max $y_min $x_min $y_max $x_max $y_max] {
        if {![in_rows $corner_x $corner_y]} {
            return 0
        }
    }
    foreach box $active_keep_out {
        lassign $box box_x_min box_y_min box_x_max box_y_max
        if {$x_max > $box_x_min && $x_min < $box_x_max && $y_max > $box_y_min && $y_min < $box_y_max} {
            return 0
        }
    }
    return 1
}

# The nearest free place within reach of x y (dbu), searched in square
# rings of 5 um, or an empty list
proc nearest_free {x y reach} {
    if {[spare_place_free $x $y]} {
        return [list $x $y]
    }
    set step [ord::microns_to_dbu 5.0]
    for {set ring $step} {$ring <= $reach} {incr ring $step} {
        set best ""
        for {set offset [expr {-$ring}]} {$offset <= $ring} {incr offset $step} {
            foreach {dx dy} [list $offset [expr {-$ring}] $offset $ring [expr {-$ring}] $offset $ring $offset] {
                set distance [expr {abs($dx) + abs($dy)}]
                if {($best eq "" || $distance < [lindex $best 0]) && [spare_place_free [expr {$x + $dx}] [expr {$y + $dy}]]} {
                    set best [list $distance [expr {$x + $dx}] [expr {$y + $dy}]]
                }
            }
        }
        if {$best ne ""} {
            return [lrange $best 1 2]
        }
    }
    return {}
}

# ----------------------------------------------------------------------------
# Placed cells
# ----------------------------------------------------------------------------
# Taps and macros need no spares.
proc spare_clients {} {
    set clients {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW CORE_ANTENNACELL}
            || [string match spare_* [$inst getName]]} {
            continue
        }
        lappend clients $inst
    }
    return $clients
}

set core [$block getCoreArea]
set pitch [ord::microns_to_dbu $spare_dense_pitch]
set x0 [$core xMin]
set y0 [$core yMin]

# Distance from every cell to its nearest group, with the groups sorted
# into squares of spare_reach
proc spare_distances {cells groups} {
    global spare_reach
    set bucket [ord::microns_to_dbu $spare_reach]
    set buckets [dict create]
    dict for {key place} $groups {
        lassign $place x y
        dict lappend buckets [list [expr {$x / $bucket}] [expr {$y / $bucket}]] [list $key $x $y]
    }
    set result {}
    foreach inst $cells {
        lassign [$inst getLocation] x y
        set best ""
        set bucket_x [expr {$x / $bucket}]
        set bucket_y [expr {$y / $bucket}]
        foreach dx {-1 0 1} {
            foreach dy {-1 0 1} {
                set near [list [expr {$bucket_x + $dx}] [expr {$bucket_y + $dy}]]
                if {![dict exists $buckets $near]} {
                    continue
                }
                foreach group [dict get $buckets $near] {
                    set distance [expr {abs($x - [lindex $group 1]) + abs($y - [lindex $group 2])}]
                    if {$best eq "" || $distance < [lindex $best 0]} {
                        set best [list $distance [lindex $group 0]]
                    }
                }
            }
        }
        if {$best eq ""} {
            dict for {key place} $groups {
                set distance [expr {abs($x - [lindex $place 0]) + abs($y - [lindex $place 1])}]
                if {$best eq "" || $distance < [lindex $best 0]} {
                    set best [list $distance $key]
                }
            }
        }
        lappend result [list $inst {*}$best]
    }
    return $result
}

# Cells out of reach
# Each pass gives the farthest such cell a group at the nearest free place,
# under a free index next to its own square. Legalization moves cells and
# groups by a few microns, so the cover aims 10 um short of the reach.
proc cover_groups {clients groups} {
    global spare_reach active_keep_out keep_out x0 y0 pitch
    set cover_reach [ord::microns_to_dbu [expr {$spare_reach - 10.0}]]
    set active_keep_out $keep_out
    set uncovered [lmap entry [spare_distances $clients $groups] {
        if {[lindex $entry 1] > $cover_reach} {lindex $entry 0} else continue
    }]
    set added 0
    set stranded 0
    while {[llength $uncovered]} {
        set farthest [lindex [lsort -integer -decreasing -index 1 [spare_distances $uncovered $groups]] 0]
        set inst [lindex $farthest 0]
        set uncovered [lsearch -all -inline -not -exact $uncovered $inst]
        lassign [$inst getLocation] x y
        set place [nearest_free $x $y $cover_reach]
        set column [expr {($x - $x0) / $pitch}]
        set row    [expr {($y - $y0) / $pitch}]
        set key ""
        foreach {dc dr} {0 0 1 0 -1 0 0 1 0 -1 1 1 1 -1 -1 1 -1 -1 2 0 -2 0 0 2 0 -2} {
            set candidate [list [expr {$column + $dc}] [expr {$row + $dr}]]
            if {![dict exists $groups $candidate] && [lindex $candidate 0] >= 0 && [lindex $candidate 1] >= 0} {
                set key $candidate
                break
            }
        }
        if {[llength $place] == 0 || $key eq ""} {
            incr stranded
            continue
        }
        dict set groups $key $place
        incr added
        set uncovered [lmap entry [spare_distances $uncovered $groups] {
            if {[lindex $entry 1] > $cover_reach} {lindex $entry 0} else continue
        }]
    }
    puts "spares: $added groups added for cells out of reach, $stranded cells with no free place within reach"
    return $groups
}

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------
# The tie cell's LO holds every logic input of its group, the flop's clock,
# reset and scan pins included, so the flop stays in reset in both modes.
# Outputs, HI and the diodes' pins stay on no net. Supplies are connected
# before the cells are marked, because global_connect passes over a cell
# kept from repair. The flops stay unmarked: a marked flop stops the tree
# builder (ODB-0370), and with no net on Q and the tie net marked no repair
# reaches them.
set spare_cells {}
set spare_ties  {}

proc make_groups {groups} {
    global spare_cells spare_ties spare_mix tie_cell
    set block [ord::get_db_block]
    set db    [ord::get_db]
    set tie_master [$db findMaster $tie_cell]
    set made {}
    dict for {key place} $groups {
        lassign $key column row
        set prefix [format "spare_%02d_%02d" $column $row]
        set tie [odb::dbInst_create $block $tie_master ${prefix}_tie]
        set tie_net [odb::dbNet_create $block ${prefix}_lo]
        [$tie findITerm LO] connect $tie_net
        $tie setLocation {*}$place
        $tie setPlacementStatus PLACED
        lappend spare_ties [list $tie $tie_net $key $place]
        lappend made $tie
        foreach {function master_name count} $spare_mix {
            set master [$db findMaster $master_name]
            if {$master eq "NULL"} {
                error "spare master $master_name is not in the library"
            }
            for {set index 0} {$index < $count} {incr index} {
                set name ${prefix}_$function
                if {$count > 1} {
                    append name [expr {[string is digit [string index $function end]] ? "_" : ""}] $index
                }
                set inst [odb::dbInst_create $block $master $name]
                $inst setLocation {*}$place
                $inst setPlacementStatus PLACED
                lappend made $inst
                if {[$master getType] eq "CORE_ANTENNACELL"} {
                    continue
                }
                foreach iterm [$inst getITerms] {
                    if {[$iterm getIoType] eq "INPUT" && [$iterm getSigType] ni {POWER GROUND}} {
                        $iterm connect $tie_net
                    }
                }
            }
        }
    }

    global_connect
    set marked 0
    foreach inst $made {
        if {![[$inst getMaster] isSequential]} {
            $inst setDoNotTouch 1
            incr marked
        }
    }
    foreach entry $spare_ties {
        [lindex $entry 1] setDoNotTouch 1
    }
    lappend spare_cells {*}$made
    puts "spares: [llength $made] cells in [dict size $groups] groups made, $marked kept from repair"
}

# Repairs after the groups are made add buffers along long wires, so cells
# that then stand out of reach get groups of their own before legalization.
proc cover_repairs {} {
    global spare_ties
    set groups [dict create]
    foreach entry $spare_ties {
        lassign $entry tie net key place
        dict set groups $key [$tie getLocation]
    }
    set covered [cover_groups [spare_clients] $groups]
    set added [dict create]
    dict for {key place} $covered {
        if {![dict exists $groups $key]} {
            dict set added $key $place
        }
    }
    make_groups $added
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
# Run after legalization: cover and area of the groups, and how far their
# tie cells moved.
proc report_spares {} {
    global spare_cells spare_ties spare_reach
    set clients [spare_clients]
    set cell_area 0.0
    foreach inst $clients {
        set master [$inst getMaster]
        set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
    set spare_area 0.0
    foreach inst $spare_cells {
        set master [$inst getMaster]
        set spare_area [expr {$spare_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
    set ties [dict create]
    set largest_move 0
    set total_move 0
    foreach entry $spare_ties {
        lassign $entry tie net key place
        lassign [$tie getLocation] x y
        dict set ties $key [list $x $y]
        set move [expr {abs($x - [lindex $place 0]) + abs($y - [lindex $place 1])}]
        set largest_move [expr {max($largest_move, $move)}]
        incr total_move $move
    }
    set worst [lindex [lsort -integer -decreasing -index 1 [spare_distances $clients $ties]] 0]
    set beyond 0
    foreach entry [spare_distances $clients $ties] {
        if {[ord::dbu_to_microns [lindex $entry 1]] > $spare_reach} {
            incr beyond
        }
    }
    puts [format "spares: %d groups, %d cells, %.1f um2, %.2f%% of %.0f um2 of standard cells" \
        [dict size $ties] [llength $spare_cells] $spare_area [expr {100.0 * $spare_area / $cell_area}] $cell_area]
    puts [format "spares: worst distance %.1f um, from %s to group %s; %d of %d cells beyond %.0f um" \
        [ord::dbu_to_microns [lindex $worst 1]] [[lindex $worst 0] getName] \
        [format "spare_%02d_%02d" {*}[lindex $worst 2]] $beyond [llength $clients] $spare_reach]
    puts [format "spares: tie cells moved %.1f um on average, %.1f um at most, by legalization" \
        [ord::dbu_to_microns [expr {$total_move / max(1, [llength $spare_ties])}]] [ord::dbu_to_microns $largest_move]]
}

# The groups already in the database, for a session that did not make them
# (an ECO round): spare_ties and spare_cells as make_groups leaves them.
proc spare_groups_from_db {} {
    global spare_cells spare_ties
    set spare_cells {}
    set spare_ties  {}
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![regexp {^spare_(\d\d)_(\d\d)_} $name -> column row]} {
            continue
        }
        lappend spare_cells $inst
        if {[string match *_tie $name]} {
            lappend spare_ties [list $inst [[$inst findITerm LO] getNet] \
                [list [scan $column %d] [scan $row %d]] [$inst getLocation]]
        }
    }
}
