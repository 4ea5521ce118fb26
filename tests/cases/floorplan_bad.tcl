# ============================================================================
# floorplan_bad.tcl
# Placed database broken against the floorplan targets
# ============================================================================

# From the project root, after make place:
#   openroad -no_init -exit tests/cases/floorplan_bad.tcl
#   python3 scripts/check_floorplan.py build/slss/check/slss_bad.odb \
#       --synth-report build/slss/synth/slss_synth_cells.txt
# The check must fail on macro keep-out, macro orientation, pin sides and
# the scan chains.

read_db build/slss/place/slss_place.odb
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Ring SRAM flush with the south core edge
# ----------------------------------------------------------------------------
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sky130_sram_2kbyte_1rw1r_32x512_8"} {
        set core [$block getCoreArea]
        $inst setPlacementStatus PLACED
        $inst setLocation [[$inst getBBox] xMin] [$core yMin]
        $inst setPlacementStatus FIRM
        break
    }
}

# ----------------------------------------------------------------------------
# Peer SRAM mirrored
# ----------------------------------------------------------------------------
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sky130_sram_1kbyte_1rw1r_32x256_8"} {
        $inst setPlacementStatus PLACED
        $inst setOrient MY
        $inst setPlacementStatus FIRM
        break
    }
}

# ----------------------------------------------------------------------------
# Receive clock on the south edge
# ----------------------------------------------------------------------------
place_pin -pin_name rxclk_a -layer met2 -location {200.0 0.5} -pin_size {0.14 1.0} -placed_status

# ----------------------------------------------------------------------------
# Scan chain 3 cut before its first flop
# ----------------------------------------------------------------------------
foreach iterm [[[$block findBTerm "scan_in\[3\]"] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD"} {
        $iterm disconnect
    }
}

file mkdir build/slss/check
write_db build/slss/check/slss_bad.odb
