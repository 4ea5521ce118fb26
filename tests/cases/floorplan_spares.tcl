# ============================================================================
# floorplan_spares.tcl
# Placed databases with spare flops on scan chains
# ============================================================================

# From the project root, after make place:
#   openroad -no_init -no_splash -exit tests/cases/floorplan_spares.tcl
#   python3 scripts/check_floorplan.py build/slss/check/slss_spare_chain.odb \
#       --synth-report build/slss/synth/slss_synth_cells.txt
#   python3 scripts/check_floorplan.py build/slss/check/slss_spare_functional.odb \
#       --synth-report build/slss/synth/slss_synth_cells.txt
# The first must fail on spare flops off chains, the second on spare flops
# idle and spare flops off chains.

read_db build/slss/place/slss_place.odb
set block [ord::get_db_block]
file mkdir build/slss/check

# ----------------------------------------------------------------------------
# Spare group with its flop hung on chain 3
# ----------------------------------------------------------------------------
# The chain enters through the input buffer.
set head [[$block findBTerm "scan_in\[3\]"] getNet]
set near NULL
while {$near eq "NULL"} {
    set next NULL
    foreach iterm [$head getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[[$iterm getMTerm] getName] eq "SCD"} {
            set near [$iterm getInst]
        } elseif {[regexp {__(clk)?buf_} [$master getName]] && [$iterm isInputSignal]} {
            set next [[[$iterm getInst] findITerm X] getNet]
        }
    }
    if {$near eq "NULL" && $next eq "NULL"} {
        error "no flop found on scan_in\[3\]"
    }
    if {$near eq "NULL"} {
        set head $next
    }
}
lassign [$near getLocation] x y

set tie_net [odb::dbNet_create $block spare_90_90_lo]
set added {}
foreach {function cell} {tie conb_1 dff sdfrtp_1} {
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__$cell] spare_90_90_$function]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend added $inst
}
[[lindex $added 0] findITerm LO] connect $tie_net
foreach pin {CLK D RESET_B SCE} {
    [[lindex $added 1] findITerm $pin] connect $tie_net
}
[[lindex $added 1] findITerm SCD] connect $head
write_db build/slss/check/slss_spare_chain.odb

foreach inst $added {
    odb::dbInst_destroy $inst
}
odb::dbNet_destroy $tie_net

# ----------------------------------------------------------------------------
# Functional flop under the spare prefix
# ----------------------------------------------------------------------------
$near rename spare_91_91_dff
write_db build/slss/check/slss_spare_functional.odb
