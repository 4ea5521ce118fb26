# ============================================================================
# floorplan.tcl
# L outline, macros, pins, taps, scan flops and grid
# ============================================================================

source flow/config.tcl
set out_dir $build_dir/floorplan
file mkdir $out_dir
set_thread_count 4

# ----------------------------------------------------------------------------
# Read
# ----------------------------------------------------------------------------
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
    read_lef $lef
}
read_liberty $slow_lib
foreach lib $sram_libs {
    read_liberty $lib
}
read_verilog $build_dir/synth/slss_synth.v
link_design $design_top

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Outline
# ============================================================================
# The core keeps its frozen size. The utilization over the L that the
# synthesized cells and macros give is reported against the target.
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set l_area [expr {($cell_area + $macro_area) / $utilization}]

foreach lib [[ord::get_db] getLibs] {
    if {[$lib findSite $site_name] ne "NULL"} {
        set site [$lib findSite $site_name]
    }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

lassign $core_size core_width core_height
set core_width  [expr {round($core_width / $site_width) * $site_width}]
set core_height [expr {round($core_height / $row_height) * $row_height}]
set sized_height [expr {sqrt($l_area / ($aspect_ratio * (1.0 - $notch_width * $notch_height)))}]
puts [format "floorplan: frozen core %.2f x %.2f um; %.0f%% utilization of the L would give %.2f x %.2f um" \
    $core_width $core_height [expr {100.0 * $utilization}] [expr {$aspect_ratio * $sized_height}] $sized_height]

set core_x0 [expr {ceil($core_margin / $site_width) * $site_width}]
set core_y0 [expr {ceil($core_margin / $row_height) * $row_height}]
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set notch_x [expr {$core_x0 + round((1.0 - $notch_width) * $core_width / $site_width) * $site_width}]
set notch_y [expr {$core_y0 + round((1.0 - $notch_height) * $core_height / $row_height) * $row_height}]

set die_x1  [expr {$core_x1 + $core_x0}]
set die_y1  [expr {$core_y1 + $core_y0}]
set die_nx  [expr {$notch_x + $core_x0}]
set die_ny  [expr {$notch_y + $core_y0}]

# Die and core are drawn as the L itself. Rows, pins, taps, the grid and
# the placer all follow the polygon here, so the notch gets no rows.
initialize_floorplan -site $site_name \
    -die_area  [list 0 0 $die_x1 0 $die_x1 $die_ny $die_nx $die_ny $die_nx $die_y1 0 $die_y1] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y0 $core_x1 $notch_y $notch_x $notch_y $notch_x $core_y1 $core_x0 $core_y1]
source $platform_dir/make_tracks.tcl

# The notch belongs to the PSBCH demodulator. It lies outside the die
# polygon already, and is also obstructed on every layer so that the router
# and the abstract see it. A placement blockage keeps the global placer from
# pulling cells towards the notch pins into it.
set tech [ord::get_db_tech]
foreach layer_name {li1 met1 met2 met3 met4 met5} {
    odb::dbObstruction_create $block [$tech findLayer $layer_name] \
        [ord::microns_to_dbu $die_nx] [ord::microns_to_dbu $die_ny] \
        [ord::microns_to_dbu $die_x1] [ord::microns_to_dbu $die_y1]
}
create_blockage -region [list $die_nx $die_ny $die_x1 $die_y1]

set outline [open $out_dir/outline.txt w]
puts $outline [format "%-16s %12.1f um2" "cell area" $cell_area]
puts $outline [format "%-16s %12.1f um2" "macro area" $macro_area]
puts $outline [format "%-16s %12.1f um2" "L core area" [expr {$core_width * $core_height - ($core_x1 - $notch_x) * ($core_y1 - $notch_y)}]]
puts $outline [format "%-16s %12.2f x %.2f um" "core box" $core_width $core_height]
puts $outline [format "%-16s %12.2f x %.2f um" "notch" [expr {$core_x1 - $notch_x}] [expr {$core_y1 - $notch_y}]]
puts $outline [format "%-16s %12.2f x %.2f um" "die box" $die_x1 $die_y1]
close $outline

# ============================================================================
# Macros
# ============================================================================
proc macros_of {block master_name} {
    set names {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend names [$inst getName]
        }
    }
    return [lsort -dictionary $names]
}

# Top edges sit 0.8 um above a multiple of 6.9 um, which routed where other
# offsets overflowed at the SRAM pins.
proc sram_top {limit} {
    global sram_y_pitch sram_y_offset
    return [expr {floor(($limit - $sram_y_offset) / $sram_y_pitch) * $sram_y_pitch + $sram_y_offset}]
}

proc on_site {x} {
    global core_x0 site_width
    return [expr {$core_x0 + ceil(($x - $core_x0) / $site_width - 1e-6) * $site_width}]
}

set ring_rams [macros_of $block sky130_sram_2kbyte_1rw1r_32x512_8]
set peer_rams [macros_of $block sky130_sram_1kbyte_1rw1r_32x256_8]
if {[llength $ring_rams] != 4 || [llength $peer_rams] != 2} {
    error "expected 4 ring and 2 peer SRAMs, found [llength $ring_rams] and [llength $peer_rams]"
}

set ring_master [[$block findInst [lindex $ring_rams 0]] getMaster]
set peer_master [[$block findInst [lindex $peer_rams 0]] getMaster]
set ring_width  [expr {double([$ring_master getWidth]) / $dbu}]
set ring_height [expr {double([$ring_master getHeight]) / $dbu}]
set peer_width  [expr {double([$peer_master getWidth]) / $dbu}]
set peer_height [expr {double([$peer_master getHeight]) / $dbu}]

# ----------------------------------------------------------------------------
# Ring cluster
# ----------------------------------------------------------------------------
# A 2 by 2 cluster ring_east_gap from the core's east edge, its top about ring_top_gap below
# the notch. The upper pair is mirrored so that port 0 (writes and sample
# output reads) faces the strip under the smp pins, and the lower pair keeps
# port 0 on the south side. Both port 1 rows (S-SSS reads) face the middle
# channel, which opens west towards the S-SSS detector.
set ring_top     [sram_top [expr {$notch_y - $ring_top_gap}]]
set ring_low_top [sram_top [expr {$ring_top - $ring_height - $macro_channel}]]
set ring_west    [on_site [expr {$core_x1 - $ring_east_gap - 2 * $ring_width - $macro_channel}]]
if {$ring_west + 2 * $ring_width + $macro_channel > $core_x1 - $ring_east_gap} {
    set ring_west [expr {$ring_west - $site_width}]
}
# The pins keep their frozen places: the south group is centred as it was
# planned against the cluster's west edge at the 40 um keep-out.
set pin_plan_ring_west [on_site [expr {$core_x1 - $macro_keepout - 2 * $ring_width - $macro_channel}]]
if {$pin_plan_ring_west + 2 * $ring_width + $macro_channel > $core_x1 - $macro_keepout} {
    set pin_plan_ring_west [expr {$pin_plan_ring_west - $site_width}]
}
set ring_east    [on_site [expr {$ring_west + $ring_width + $macro_channel}]]
set ring_bottom  [expr {$ring_low_top - $ring_height}]
if {$ring_bottom < $core_y0 + $macro_keepout} {
    error "ring cluster reaches [format %.1f $ring_bottom] um, inside the south keep-out"
}

set ring_sites [list \
    $ring_west [expr {$ring_top - $ring_height}] MX \
    $ring_east [expr {$ring_top - $ring_height}] MX \
    $ring_west $ring_bottom R0 \
    $ring_east $ring_bottom R0]
foreach name $ring_rams {x y orientation} $ring_sites {
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
}

# ----------------------------------------------------------------------------
# Peer pair
# ----------------------------------------------------------------------------
# Along the north edge of the north-west arm, leaving a band beside the
# notch for the sync-source manager and report logic. Port 0 (manager) faces
# south towards them.
set peer_top   [sram_top [expr {$core_y1 - $macro_keepout}]]
set peer_west  [on_site [expr {$notch_x - $peer_notch_gap - 2 * $peer_width - $macro_channel}]]
set peer_east  [on_site [expr {$peer_west + $peer_width + $macro_channel}]]
foreach name $peer_rams x [list $peer_west $peer_east] {
    place_macro -macro_name $name -location [list $x [expr {$peer_top - $peer_height}]] -orientation R0 -exact
}

foreach name [concat $ring_rams $peer_rams] {
    [$block findInst $name] setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Blockages
# ----------------------------------------------------------------------------
# A hard halo keeps cells off the SRAM pins. The long edges carry each
# port's data pins on met4, about one every 6.4 um, and get a deeper halo:
# the placement estimates of runs 12 and 13 overflowed in the gcell rows
# right at those pin rows, where logic packed against the halo took the
# horizontal tracks that the pins escape on. The channels between SRAMs get
# soft blockages, since logic packed there overflowed global routing at the
# channel mouths.
foreach name [concat $ring_rams $peer_rams] {
    set box [[$block findInst $name] getBBox]
    create_blockage -region [list \
        [expr {[ord::dbu_to_microns [$box xMin]] - $macro_halo}] \
        [expr {[ord::dbu_to_microns [$box yMin]] - $pin_edge_halo}] \
        [expr {[ord::dbu_to_microns [$box xMax]] + $macro_halo}] \
        [expr {[ord::dbu_to_microns [$box yMax]] + $pin_edge_halo}]]
}

create_blockage -soft -region [list \
    [expr {$ring_west + $ring_width + $macro_halo}] $ring_bottom \
    [expr {$ring_east - $macro_halo}] $ring_top]
create_blockage -soft -region [list \
    $ring_west [expr {$ring_low_top + $macro_halo}] \
    [expr {$ring_east + $ring_width}] [expr {$ring_top - $ring_height - $macro_halo}]]
create_blockage -soft -region [list \
    [expr {$peer_west + $peer_width + $macro_halo}] [expr {$peer_top - $peer_height}] \
    [expr {$peer_east - $macro_halo}] $peer_top]

# ============================================================================
# Pins
# ============================================================================
# Each group is a list of ports in order along its edge (north to south on
# an upright edge, west to east on a level one), centred on a point of it.
proc bus {name high low} {
    set bits {}
    for {set i $high} {$low <= $high ? $i >= $low : $i <= $low} {incr i [expr {$low <= $high ? -1 : 1}]} {
        lappend bits "$name\[$i\]"
    }
    return $bits
}

# Pins are centred on a track of their layer and drawn inside the die from
# the edge at position, since -force_to_die_boundary snaps to the bounding
# box and misses the notch.
proc on_track {layer_name value} {
    set block [ord::get_db_block]
    set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer_name]]
    if {$layer_name eq $::pin_layer_v} {
        lassign [$grid getGridPatternX 0] origin count step
    } else {
        lassign [$grid getGridPatternY 0] origin count step
    }
    set dbu [ord::microns_to_dbu $value]
    return [ord::dbu_to_microns [expr {$origin + round(double($dbu - $origin) / $step) * $step}]]
}

proc place_group {ports edge position centre pitch} {
    global pin_layer_h pin_layer_v pin_length pin_width
    set step [expr {$edge in {west east} ? -$pitch : $pitch}]
    set offset [expr {$centre - $step * ([llength $ports] - 1) / 2.0}]
    set inset [expr {$edge in {west south} ? $pin_length / 2 : -$pin_length / 2}]
    foreach port $ports {
        if {$edge in {west east}} {
            place_pin -pin_name $port -layer $pin_layer_h -pin_size [list $pin_length [lindex $pin_width 0]] \
                -location [list [expr {$position + $inset}] [on_track $pin_layer_h $offset]] -placed_status
        } else {
            place_pin -pin_name $port -layer $pin_layer_v -pin_size [list [lindex $pin_width 1] $pin_length] \
                -location [list [on_track $pin_layer_v $offset] [expr {$position + $inset}]] -placed_status
        }
        set offset [expr {$offset + $step}]
    }
}

# ----------------------------------------------------------------------------
# West edge: receive ports
# ----------------------------------------------------------------------------
# The forwarded clock sits in the middle of its 13 lanes so that every lane
# has a like route to the capture flops.
foreach {port_prefix clock reset centre} [list \
    rxa rxclk_a rxa_rst_n [expr {$core_y0 + 0.75 * $core_height}] \
    rxb rxclk_b rxb_rst_n [expr {$core_y0 + 0.25 * $core_height}]] {
    set ports [concat [list $reset ${port_prefix}_frame] [bus ${port_prefix}_data 11 6] \
        [list $clock] [bus ${port_prefix}_data 5 0]]
    place_group $ports west 0 $centre $rx_pin_pitch
}

# ----------------------------------------------------------------------------
# South edge: core clock, commands, timing inputs and test
# ----------------------------------------------------------------------------
set south_ports [concat [bus scan_in 7 0] {scan_en test_mode test_clk core_rst_n core_clk cmd_valid cmd_ready} \
    [bus cmd_data 0 31] {sync_bs_valid sync_bs_frame sync_pps} [bus scan_out 0 7]]
set south_centre [expr {($core_x0 + $rx_band + $pin_plan_ring_west) / 2.0}]
place_group $south_ports south 0 $south_centre $south_pin_pitch

# ----------------------------------------------------------------------------
# Notch edges: demodulator streams
# ----------------------------------------------------------------------------
set notch_vertical_ports [concat [bus cov_data 15 0] {cov_valid cov_ready rpt_ready rpt_valid} [bus rpt_data 63 0]]
place_group $notch_vertical_ports east $die_nx [expr {($die_ny + $die_y1) / 2.0}] $notch_pin_pitch

set notch_horizontal_ports [concat {smp_ready smp_valid smp_last} [bus smp_data 31 0]]
place_group $notch_horizontal_ports north $die_ny [expr {($die_nx + $die_x1) / 2.0}] $south_pin_pitch

# ============================================================================
# Taps, scan flops and grid
# ============================================================================
# Rows are cut around each SRAM by its halos, so that no tap stands in a
# halo.
tapcell -distance $tap_distance -tapcell_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $pin_edge_halo

source flow/scan.tcl
source flow/pdn.tcl

# ----------------------------------------------------------------------------
# Checkpoint
# ----------------------------------------------------------------------------
report_design_area
write_db $out_dir/slss_floorplan.odb
