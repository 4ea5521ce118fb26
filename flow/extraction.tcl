# ============================================================================
# extraction.tcl
# Extraction of the routed wires at the slow and fast corners
# ============================================================================

# The kit's rules, maximum for slow and minimum for fast, with the cut
# resistances that sign-off's extraction gives the technology.
set cut_resistance {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38}
foreach {layer ohms} $cut_resistance {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
# Writes OUT_DIR/slss_TAG_slow.spef and _fast.spef.
proc extract_corners {out_dir tag} {
    foreach corner {slow fast} rc {max min} {
        define_process_corner -ext_model_index 0 $rc
        extract_parasitics -ext_model_file \
            $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rc.calibre
        write_spef $out_dir/slss_${tag}_$corner.spef
    }
}
