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
# Decoupling and filler cells
# ----------------------------------------------------------------------------
# Decap cells go into the sites left free after the second ECO round, so
# the rounds keep those sites for their own cells. The router draws no wire
# on li1 (on a trial's routed database, the only li1 of signal nets was the
# landing of each of the 468,157 mcon vias on a cell's pin), and a decap's
# met1 is only its supply rails, so decaps placed after routing meet no
# signal wire.
#
# An and2_0 breaks npc.2 (nitride poly cut spacing) beside a decap of any
# width on its right and a decap_12 on its left, as a conb_1 does beside
# some cells. The placement padding that keeps sites free next to them holds
# only for logic, so each free site that abuts an and2_0 or a conb_1 gets a
# fill_1 before the decaps go in. With that fill_1 on the left side only,
# the kit's deck gave 117 npc.2 markers on a trial of the placed database,
# each between an and2_0 and the decap on its right.
set block [ord::get_db_block]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set fill_1 [[ord::get_db] findMaster sky130_fd_sc_hd__fill_1]

set row_spans [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set hard_blockages {}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
        lappend hard_blockages [$blockage getBBox]
    }
}
set taken [dict create]
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    dict set taken "[$box xMin] [$box yMin] left" 1
    dict set taken "[$box xMax] [$box yMin] right" 1
}

set guards 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni [list $npc_cell $tie_cell]} {
        continue
    }
    set box [$inst getBBox]
    set y [$box yMin]
    foreach side {left right} {
        if {$side eq "left"} {
            set x [expr {[$box xMin] - $site_width}]
            set neighbour "[$box xMin] $y right"
        } else {
            set x [$box xMax]
            set neighbour "[$box xMax] $y left"
        }
        if {[dict exists $taken $neighbour] || [dict exists $taken "$x $y guard"]} {
            continue
        }
        set orient ""
        if {![dict exists $row_spans $y]} {
            continue
        }
        foreach span [dict get $row_spans $y] {
            lassign $span low high row_orient
            if {$x >= $low && $x + $site_width <= $high} {
                set orient $row_orient
            }
        }
        if {$orient eq ""} {
            continue
        }
        set blocked 0
        foreach blockage $hard_blockages {
            if {$x < [$blockage xMax] && $x + $site_width > [$blockage xMin]
                && $y < [$blockage yMax] && $y + $row_height > [$blockage yMin]} {
                set blocked 1
            }
        }
        if {$blocked} {
            continue
        }
        set guard [odb::dbInst_create $block $fill_1 npc_fill_$guards]
        $guard setOrient $orient
        $guard setLocation $x $y
        $guard setPlacementStatus PLACED
        dict set taken "$x $y guard" 1
        incr guards
    }
}

# The filler fills each gap greedily from the widest master, and fill_2 and
# fill_1 finish what the decaps leave.
set decap_cells {
    sky130_fd_sc_hd__decap_12
    sky130_fd_sc_hd__decap_8
    sky130_fd_sc_hd__decap_6
    sky130_fd_sc_hd__decap_4
    sky130_fd_sc_hd__decap_3
}
set fill_cells {
    sky130_fd_sc_hd__fill_2
    sky130_fd_sc_hd__fill_1
}
filler_placement [concat $decap_cells $fill_cells]
check_placement -verbose

# Decap count and share
set decap_count [dict create]
set decap_sites 0
set fill_sites 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set sites [expr {[$master getWidth] / $site_width}]
    if {$name in $decap_cells} {
        dict incr decap_count $name
        incr decap_sites $sites
    } elseif {$name in $fill_cells} {
        incr fill_sites $sites
    }
}
set free_sites [expr {$decap_sites + $fill_sites}]
if {$decap_sites == 0} {
    error "no decap cell was placed"
}
puts "finish: $guards sites beside $npc_cell and $tie_cell cells kept for plain fill"
foreach name $decap_cells {
    if {![dict exists $decap_count $name]} {
        dict set decap_count $name 0
    }
    puts [format "finish: %-26s %8d" $name [dict get $decap_count $name]]
}
puts [format "finish: %d decap cells, %.1f um2 in %d sites, %.1f%% of the %d free sites" \
    [tcl::mathop::+ {*}[dict values $decap_count]] \
    [expr {$decap_sites * [ord::dbu_to_microns $site_width] * [ord::dbu_to_microns $row_height]}] \
    $decap_sites [expr {100.0 * $decap_sites / $free_sites}] $free_sites]

# The repairs keep some cells and nets untouched (receive lanes, shift-mode
# delay cells, the core reset's wires, the spare cells and their tie nets),
# and the mark stays in the database.
# global_connect passes over a cell so marked: on run 24's first finished
# database the supply pins of 48 such cells were on no net, and sign-off's
# grid check failed on their 192 pins. The finished database keeps no mark,
# so an ECO on it marks the spares again by their prefix (flow/eco.tcl).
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
