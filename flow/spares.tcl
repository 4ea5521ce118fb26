# ============================================================================
# spares.tcl
# Spare cell groups for metal-only ECOs
# ============================================================================

source flow/spare_groups.tcl

set clients [spare_clients]

set columns [expr {([$core xMax] - $x0 + $pitch - 1) / $pitch}]
set rows    [expr {([$core yMax] - $y0 + $pitch - 1) / $pitch}]

# Cells of the dense units in each square of the dense grid
set cell_count  [dict create]
set dense_count [dict create]
set dense_pattern "^([join $spare_dense_units |])/"
foreach inst $clients {
    lassign [$inst getLocation] x y
    set key [list [expr {($x - $x0) / $pitch}] [expr {($y - $y0) / $pitch}]]
    dict incr cell_count $key
    if {[regexp $dense_pattern [$inst getName]]} {
        dict incr dense_count $key
    }
}

# ----------------------------------------------------------------------------
# Group points
# ----------------------------------------------------------------------------
# A point on a blockage or off the rows moves to the nearest free place
# within half a dense pitch, and is dropped if there is none.
set active_keep_out $grid_keep_out
set groups [dict create]
set moved 0
set dropped 0
set dense 0
for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
        set key [list $column $row]
        if {($column + $row) % 2} {
            if {![dict exists $dense_count $key]
                || [dict get $dense_count $key] < $spare_dense_share * [dict get $cell_count $key]} {
                continue
            }
            incr dense
        }
        set x [expr {$x0 + $column * $pitch + $pitch / 2}]
        set y [expr {$y0 + $row * $pitch + $pitch / 2}]
        set place [nearest_free $x $y [expr {$pitch / 2}]]
        if {[llength $place] == 0} {
            incr dropped
            continue
        }
        if {$place ne [list $x $y]} {
            incr moved
        }
        dict set groups $key $place
    }
}
puts "spares: [dict size $groups] grid groups, $dense of them over the control units,\
    $moved moved off a blockage, $dropped points without a free place"

set groups [cover_groups $clients $groups]
make_groups $groups
