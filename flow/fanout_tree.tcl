# ============================================================================
# fanout_tree.tcl
# Buffer trees by location for high-fanout data nets
# ============================================================================

# The resizer buffers a net of thousands of sinks as one chain (scan_en went
# through 50 buffers and 22 ns). Every data net above fanout_limit sinks is
# therefore split by location into groups of at most fanout_group sinks,
# with a buffer at the centre of each group, level by level up to the driver.
proc split_by_location {sinks size} {
    if {[llength $sinks] <= $size} {
        return [list $sinks]
    }
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$wide ? 1 : 2}] $sinks]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_by_location [lrange $sorted 0 [expr {$half - 1}]] $size] \
                   [split_by_location [lrange $sorted $half end] $size]]
}

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Nets
# ----------------------------------------------------------------------------
# Clock nets are left to the tree builder and tie nets carry no edge.
set tree_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] <= $fanout_limit} continue
    if {"CLOCK" in [lmap iterm [$net getITerms] {$iterm getSigType}]} continue
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [[$driver getInst] getMaster] eq [[ord::get_db] findMaster $tie_cell]} continue
    lappend tree_nets [$net getName]
}

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------
foreach net_name $tree_nets {
    set base [regsub -all {[^A-Za-z0-9]+} $net_name _]
    set level 0
    set buffers 0
    while {1} {
        set sinks {}
        foreach iterm [[$block findNet $net_name] getITerms] {
            if {[$iterm isOutputSignal]} continue
            lassign [[$iterm getInst] getLocation] x y
            lappend sinks [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $x $y]
        }
        if {[llength $sinks] <= $fanout_group} break
        if {$level > 8} {
            error "fanout tree for $net_name does not converge"
        }

        set group_index 0
        foreach group [split_by_location $sinks $fanout_group] {
            set x [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / [llength $group]}]
            set y [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 2}]] / [llength $group]}]
            insert_buffer -buffer_cell $fanout_buffer -net $net_name \
                -load_pins [lmap sink $group {get_pins [lindex $sink 0]}] \
                -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
                -buffer_name ${base}_tree${level}_$group_index -net_name ${base}_tree${level}_$group_index
            incr group_index
        }
        incr buffers $group_index
        incr level
    }
    puts [format "fanout tree %-40s %3d levels %5d buffers" $net_name $level $buffers]
}
