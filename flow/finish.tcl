# ============================================================================
# finish.tcl
# Filler, metal fill, final database, DEF and GDS
# ============================================================================

source flow/config.tcl
set out_dir $build_dir/final
file mkdir $out_dir
set_thread_count $::env(FLOW_THREADS)

read_db $::env(FINISH_DB)

# ----------------------------------------------------------------------------
# Filler cells and supplies
# ----------------------------------------------------------------------------
# Plain fillers only. Decap cells placed after routing can break spacing to
# the wires.
set fill_cells {
    sky130_fd_sc_hd__fill_8
    sky130_fd_sc_hd__fill_4
    sky130_fd_sc_hd__fill_2
    sky130_fd_sc_hd__fill_1
}
filler_placement $fill_cells
check_placement -verbose

# The repairs keep some cells and nets untouched (receive lanes, shift-mode
# delay cells, the core reset's wires), and the mark stays in the database.
# global_connect passes over a cell so marked: on run 24's first finished
# database the supply pins of 48 such cells were on no net, and sign-off's
# grid check failed on their 192 pins. The finished database keeps no mark.
set block [ord::get_db_block]
set unmarked 0
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} {
        $inst setDoNotTouch 0
        incr unmarked
    }
}
foreach net [$block getNets] {
    if {[$net isDoNotTouch]} {
        $net setDoNotTouch 0
    }
}
puts "finish: $unmarked cells no longer kept from repair, supplies connected"
global_connect

# ----------------------------------------------------------------------------
# Metal fill
# ----------------------------------------------------------------------------
density_fill -rules $platform_dir/fill.json

# ----------------------------------------------------------------------------
# Database and DEF
# ----------------------------------------------------------------------------
# The database keeps the notch obstructions for the abstract. The DEF drops
# them and the placement blockages, which would otherwise be streamed as
# shapes on blockage layers.
write_db $out_dir/slss_final.odb
report_design_area

set block [ord::get_db_block]
foreach obstruction [$block getObstructions] {
    if {![$obstruction isSystemReserved]} {
        odb::dbObstruction_destroy $obstruction
    }
}
foreach blockage [$block getBlockages] {
    if {![$blockage isSystemReserved]} {
        odb::dbBlockage_destroy $blockage
    }
}
write_def $out_dir/slss_final.def

# ============================================================================
# GDS
# ============================================================================
# KLayout reads the DEF with the platform's layer map. Two changes to its
# technology file are needed: its LEF paths count from the DEF's folder, so
# they are given absolute here, or the vias are lost with a warning only,
# and its map has no entry for the fill that the DEF carries, which must land
# on the kit's fill layers (datatype 28 on each metal's mask layer).
set kit_dir $::env(PDK_ROOT)/sky130A/libs.ref
set cell_gds $kit_dir/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds
set sram_gds {}
foreach master $sram_masters {
    lappend sram_gds $kit_dir/sky130_sram_macros/gds/$master.gds
}

set lef_files [concat [list $tech_lef $cell_lef] $sram_lefs]
set fill_layers {
    met1 36
    met2 41
    met3 34
    met4 51
    met5 59
}
set fill_map ""
foreach {layer mask} $fill_layers {
    append fill_map ";'$layer.FILL : $mask/28'"
}

set template [open $platform_dir/sky130hd.lyt]
set technology [read $template]
close $template
set lef_entries ""
foreach lef $lef_files {
    append lef_entries "<lef-files>[file normalize $lef]</lef-files>"
}
regsub {<lef-files>[^<]*</lef-files>} $technology $lef_entries technology
regsub {(<lefdef>\s*<read-all-layers>[^<]*</read-all-layers>\s*<layer-map>layer_map\([^)]*)\)} \
    $technology "\\1$fill_map)" technology
set stream_tech [open $out_dir/slss_final.lyt w]
puts -nonewline $stream_tech $technology
close $stream_tech

exec klayout -zz \
    -rd design_name=$design_top \
    -rd in_def=[file normalize $out_dir/slss_final.def] \
    -rd in_files=[join [concat [list $cell_gds] $sram_gds]] \
    -rd seal_file= \
    -rd layer_map= \
    -rd out_file=[file normalize $out_dir/slss_final_stamped.gds] \
    -rd tech_file=[file normalize $out_dir/slss_final.lyt] \
    -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr

# The streamer dates the library and every structure, so the GDS is saved
# again without the dates, to repeat byte for byte.
exec klayout -zz \
    -rd in_file=[file normalize $out_dir/slss_final_stamped.gds] \
    -rd out_file=[file normalize $out_dir/slss_final.gds] \
    -r flow/gds_timestamps.py >@ stdout 2>@ stderr
file delete $out_dir/slss_final_stamped.gds
