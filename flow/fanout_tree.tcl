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

# Data nets above fanout_limit sinks. Clock nets are left to the tree
# builder and tie nets carry no edge.
proc high_fanout_nets {} {
    global fanout_limit tie_cell
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] <= $fanout_limit} continue
        if {"CLOCK" in [lmap iterm [$net getITerms] {$iterm getSigType}]} continue
        set driver [$net getFirstOutput]
        if {$driver ne "NULL" && [[$driver getInst] getMaster] eq [[ord::get_db] findMaster $tie_cell]} continue
        lappend nets [$net getName]
    }
    return $nets
}

# The buffers are made in the database directly. insert_buffer estimates the
# parasitics of the whole remaining net again after each buffer once the
# placer has estimated them, which took over 20 minutes on scan_en. A
# buffer and its output net never share a name, which the written Verilog
# can't hold.
proc build_fanout_trees {net_names} {
    global fanout_group fanout_buffer
    set block  [ord::get_db_block]
    set master [[ord::get_db] findMaster $fanout_buffer]
    foreach net_name $net_names {
        set net [$block findNet $net_name]
        set base [regsub -all {[^A-Za-z0-9]+} $net_name _]
        set level 0
        set buffers 0
        while {1} {
            set sinks {}
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} continue
                lassign [[$iterm getInst] getLocation] x y
                lappend sinks [list $iterm $x $y]
            }
            if {[llength $sinks] <= $fanout_group} break
            if {$level > 8} {
                error "fanout tree for $net_name does not converge"
            }

            set group_index 0
            foreach group [split_by_location $sinks $fanout_group] {
                set name ${base}_tree${level}_$group_index
                set x [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / [llength $group]}]
                set y [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 2}]] / [llength $group]}]
                set buffer [odb::dbInst_create $block $master $name]
                set branch [odb::dbNet_create $block ${name}_net]
                foreach sink $group {
                    set iterm [lindex $sink 0]
                    $iterm disconnect
                    $iterm connect $branch
                }
                [$buffer findITerm A] connect $net
                [$buffer findITerm X] connect $branch
                $buffer setLocation $x $y
                $buffer setPlacementStatus PLACED
                incr group_index
            }
            incr buffers $group_index
            incr level
        }
        puts [format "fanout tree %-40s %3d levels %5d buffers" $net_name $level $buffers]
    }
}
