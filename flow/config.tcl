# ============================================================================
# config.tcl
# Flow settings for slss_top, by stage
# ============================================================================

# ----------------------------------------------------------------------------
# Design and kit
# ----------------------------------------------------------------------------
set design_top        slss_top
set build_dir         build/slss
set view_dir          $build_dir/views

set platform_dir      $::env(FLOW_HOME)/platforms/sky130hd
set tech_lef          $platform_dir/lef/sky130_fd_sc_hd.tlef
set cell_lef          $platform_dir/lef/sky130_fd_sc_hd_merged.lef
set cell_lib_dir      $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib

set slow_lib          $cell_lib_dir/sky130_fd_sc_hd__ss_100C_1v60.lib
set fast_lib          $cell_lib_dir/sky130_fd_sc_hd__ff_n40C_1v95.lib
set typical_lib       $cell_lib_dir/sky130_fd_sc_hd__tt_025C_1v80.lib

set sram_masters      {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8}

# The SRAMs ship a typical view only, so it serves every corner. The flow
# reads run-time copies from view_dir (address slew limit dropped, antenna
# gate area added); flow.mk writes them.
set sram_lefs         {}
set sram_libs         {}
foreach master $sram_masters {
    lappend sram_lefs $view_dir/$master.lef
    lappend sram_libs $view_dir/${master}_TT_1p8V_25C.lib
}

set dont_use_cells {
    sky130_fd_sc_hd__probe_p_*
    sky130_fd_sc_hd__probec_p_*
    sky130_fd_sc_hd__lpflow_*
    sky130_fd_sc_hd__edfxtp_*
    sky130_fd_sc_hd__edfxbp_*
    sky130_fd_sc_hd__sedfxtp_*
    sky130_fd_sc_hd__sedfxbp_*
    sky130_fd_sc_hd__dlxtp_*
    sky130_fd_sc_hd__dlxtn_*
    sky130_fd_sc_hd__dlxbn_*
    sky130_fd_sc_hd__dlxbp_*
    sky130_fd_sc_hd__dlrtp_*
    sky130_fd_sc_hd__dlrtn_*
    sky130_fd_sc_hd__dlrbp_*
    sky130_fd_sc_hd__dlrbn_*
}

set tie_cell          sky130_fd_sc_hd__conb_1
set npc_cell          sky130_fd_sc_hd__and2_0
set tap_cell          sky130_fd_sc_hd__tapvpwrvgnd_1
set site_name         unithd

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# Flops map to plain flip-flops only. Scan twins are swapped in after the
# floorplan, and enable flops are kept out because sedfxtp costs 0.39 ns.
set synth_dont_use [concat $dont_use_cells {
    sky130_fd_sc_hd__sdf*
    sky130_fd_sc_hd__sdlclkp_*
    sky130_fd_sc_hd__dlclkp_*
    sky130_fd_sc_hd__dlygate*
    sky130_fd_sc_hd__dlymetal*
}]
set abc_driver        sky130_fd_sc_hd__buf_4
set abc_load_ff       10
set adder_map         $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# The core is an L: a bounding box aspect_ratio times as wide as tall, less
# the notch at its north-east corner. Its size is frozen at the outline that
# the frozen RTL gave at utilization over the L (runs 16 and 17, die box
# 3,202.06 by 2,143.36 um), since synthesis that keeps every register adds
# 2.2% of cells and would otherwise grow the die past its bound (run 19).
set utilization       0.46
set core_size         {3181.82 2121.60}
set aspect_ratio      1.5
set notch_width       0.40
set notch_height      0.45
set core_margin       10.0

# Run 09 overflowed global routing (182 gcell edges) in the 70 um band
# between the upper ring pair and the notch, where port 0 of the ring and
# the sample output meet, and at both mouths of the 66 um channel between
# the ring pairs, through which the four port 1 read buses run west. Every
# SRAM channel is 100 um wide now. The east arm's height left over by the
# ring pairs and their channel is shared about equally between the bands
# above and below the cluster, where port 0 of each pair faces: a gap of
# 140 um at the top left 91 um at the bottom, which then held most of the
# overflow of the placement estimate (run 12).
set macro_keepout     40.0
set macro_channel     100.0
set macro_halo        4.0
set pin_edge_halo     20.0
set ring_top_gap      120.0
# The ring cluster stands ring_east_gap from the core's east edge, not
# macro_keepout. Port 1's address and select pins of ring SRAMs 1 and 3 face
# east, and in the 40 um strip of runs 09 to 27 the scan, test_mode and read
# nets that ran along it were routed round the SRAM (three to seven times
# their half-perimeter in run 26) and broke the slew limit at ss. The strip
# is as wide as the channel between the pairs, which routes clean.
set ring_east_gap     100.0
set peer_notch_gap    200.0
set rx_band           350.0
set sram_y_pitch      6.9
set sram_y_offset     0.8

set pin_layer_h       met3
set pin_layer_v       met2
set pin_length        1.0
set pin_width         {0.3 0.14}
set rx_pin_pitch      6.8
set south_pin_pitch   9.2
set notch_pin_pitch   6.8

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
set rail_width        0.48
set strap_layers      {met4 met5}
set strap_width       {1.6 1.6}
set strap_pitch       {27.14 27.2}
set strap_offset      {13.57 13.6}
set tap_distance      14

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
set scan_chains       8

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# Groups stand on a grid of spare_pitch, with every second row shifted by
# half a pitch and rows spare_pitch / 2 apart. No place is then farther
# than spare_pitch / 2 from a group in Manhattan distance. Where the units
# of spare_dense_units hold at least spare_dense_share of the cells around
# a point of the square grid of spare_dense_pitch, that point gets a group
# too. A placed cell still farther than spare_reach from every group gets a
# group of its own beside it. Both grids share the group indices, so
# spare_pitch is twice spare_dense_pitch.
set spare_pitch        240.0
set spare_dense_pitch  120.0
set spare_dense_units  {u_cmd u_manager u_report u_sss}
set spare_dense_share  0.5
set spare_reach        150.0

# Cells of a group, by function. Flops are the block's own scan flop with
# a reset. Diodes serve reroutes that break an antenna rule.
set spare_mix {
    inv     sky130_fd_sc_hd__inv_2      2
    nand2   sky130_fd_sc_hd__nand2_1    2
    nor2    sky130_fd_sc_hd__nor2_1     2
    and2    sky130_fd_sc_hd__and2_1     1
    or2     sky130_fd_sc_hd__or2_1      1
    nand3   sky130_fd_sc_hd__nand3_1    1
    nor3    sky130_fd_sc_hd__nor3_1     1
    a21oi   sky130_fd_sc_hd__a21oi_1    2
    o21ai   sky130_fd_sc_hd__o21ai_1    2
    mux2    sky130_fd_sc_hd__mux2_1     1
    xor2    sky130_fd_sc_hd__xor2_1     1
    buf8    sky130_fd_sc_hd__buf_8      1
    dff     sky130_fd_sc_hd__sdfrtp_1   1
    diode   sky130_fd_sc_hd__diode_2    2
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# Placement threads are fixed so that runs repeat.
set place_threads     8
set place_density     0.50
set fanout_limit      100
set fanout_group      24
set fanout_buffer     sky130_fd_sc_hd__buf_8
set held_until_cts    {sky130_fd_sc_hd__sdf*_2 sky130_fd_sc_hd__sdf*_4 sky130_fd_sc_hd__sdlclkp_2 sky130_fd_sc_hd__sdlclkp_4}
set place_padding     1
set min_layer         met1
set max_layer         met4
set clock_layer       met3
set setup_margin      0.0
set max_utilization   70

# Longest wire that repair_design leaves unbuffered, in um. Run 21's slew
# misses sat on nets of 500 to 640 um, each with 13 to 25 antenna diodes
# that global routing added after the last repair; a net cut at this
# length has a short enough wire for its driver to keep within the slew
# limit and draws fewer diodes, since the antenna ratio grows with it.
set max_wire_length   400

# Global-route adjustments for the congestion estimate, met1 to met4.
set route_adjustment  {met1 0.45 met2 0.35 met3 0.10 met4 0.10}
set route_iterations  10

# Wire estimates for placement and repair (kohm/um, pF/um), the slow
# corner's, fitted to the extraction of run 18's routed database. With the
# layer values below them, the Steiner estimate had 0.71 of the extracted
# wire capacitance on signal nets and 0.79 on clock nets, clock arrivals
# came 0.25 ns early and endpoint slack 0.30 ns optimistic, so repair
# closed on wires faster than the routed ones. The signal values put the
# worst setup slack at -0.51 ns against -0.57 ns extracted, and the slack
# of the 1,600 worst endpoints 0.10 ns low on average. The clock resistance
# is fitted to run 28's extraction of its 273 routed spoke and branch nets,
# mostly on met3 and met4: 0.32 and 0.27 ohm a micron on those layers and
# 0.58 on average with the vias, where the estimate had taken 0.116, so its
# 2.8 mm spoke had 1,148 ohm against 330 estimated.
set signal_wire_rc    {0.0012   0.000193}
set clock_wire_rc     {0.00035  0.000196}
set clock_wire_cap    [lindex $clock_wire_rc 1]

# Layer R (kohm/um) and C (pF/um) from the max calibre rules: minimum
# width, one neighbour at pitch spacing, metal above and below.
set layer_rc {
    met1  0.000832  0.000136
    met2  0.000832  0.000121
    met3  0.000116  0.000154
    met4  0.000116  0.000129
    met5  0.0000121 0.000175
}
