# ============================================================================
# stitch.tcl
# Scan chains stitched by clock edge and location
# ============================================================================

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Flops by clock edge
# ----------------------------------------------------------------------------
# Flops on an inverted clock branch shift on the falling edge of TEST_CLK,
# so they start the chains and no lockup latch is needed. The receive domains
# come next and CORE_CLK last, so a chain changes tree at most three times.
set groups {
    CORE_CLK fall
    RXCLK_A  fall
    RXCLK_B  fall
    RXCLK_B  rise
    RXCLK_A  rise
    CORE_CLK rise
}
set band_height [expr {6 * [[[lindex [$block getRows] 0] getSite] getHeight]}]

# Spare flops stand on no chain. They are made after stitching, so none
# should be found here; the prefix is skipped all the same, since a spare
# flop's clock is tied and would stop the check below.
set ordered {}
set grouped {}
set spares_left 0
foreach {clock edge} $groups {
    set keyed {}
    foreach register [all_registers -${edge}_clock $clock -edge_triggered] {
        set inst [sta::sta_to_db_inst $register]
        if {[$inst findITerm SCD] eq "NULL" || [dict exists $grouped [$inst getName]]
            || [string match spare_* [$inst getName]]} continue
        dict set grouped [$inst getName] 1
        lassign [$inst getLocation] x y
        set band [expr {$y / $band_height}]
        lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $inst]
    }
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend ordered [list $clock$edge [lindex $entry 2]]
    }
}

foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL" || [dict exists $grouped [$inst getName]]} continue
    if {[string match spare_* [$inst getName]]} {
        incr spares_left
        continue
    }
    error "scan flop [$inst getName] has no functional clock"
}
puts "stitch: $spares_left spare flops left off the chains"

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------
# A chain must not end on a synchronizer's first stage, so its last flop is
# one whose D comes through logic. It is swapped with the nearest such flop
# of the same group.
# Buffers that the placement's repair put on a net are looked through.
proc fed_through_logic {inst} {
    set net [[$inst findITerm D] getNet]
    while {1} {
        if {$net eq "NULL" || [llength [$net getBTerms]]} {
            return 0
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return 0
        }
        set master [[$driver getInst] getMaster]
        if {![regexp {__(buf|clkbuf)_[0-9]+$} [$master getName]]} {
            return [expr {![$master isSequential]}]
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
}

set total  [llength $ordered]
set report [open $out_dir/scan_chains.txt w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set first [expr {$chain * $total / $scan_chains}]
    set last  [expr {($chain + 1) * $total / $scan_chains - 1}]
    set members [lrange $ordered $first $last]

    set end [expr {[llength $members] - 1}]
    for {set i $end} {$i >= 0} {incr i -1} {
        if {[lindex $members $i 0] ne [lindex $members $end 0]} {
            error "chain $chain has no flop fed through logic to end on"
        }
        if {[fed_through_logic [lindex $members $i 1]]} break
    }
    set tail [lindex $members $i]
    set members [lreplace $members $i $i [lindex $members $end]]
    set members [lreplace $members $end $end $tail]

    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $previous
    }
    foreach member $members {
        set inst [lindex $member 1]
        [$inst findITerm SCD] connect $previous
        set q [$inst findITerm Q]
        if {[$q getNet] eq "NULL"} {
            $q connect [odb::dbNet_create $block "scan_chain_${chain}_[$inst getId]"]
        }
        set previous [$q getNet]
    }

    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set tie_net [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $previous
    if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0 && [llength [$tie_net getITerms]] == 1} {
        set tie [[$tie_net getFirstOutput] getInst]
        odb::dbNet_destroy $tie_net
        if {[llength [lmap iterm [$tie getITerms] {if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {set iterm} continue}]] == 0} {
            odb::dbInst_destroy $tie
        }
    }

    puts $report [format "%-6d %6d  %s .. %s" $chain [llength $members] \
        [[lindex $members 0 1] getName] [[lindex $members end 1] getName]]
}
close $report
