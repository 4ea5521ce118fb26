# ============================================================================
# clock_layers_case.tcl
# Small clock layout for the clock layer hold
# ============================================================================

# From the project root:
#   openroad -no_init -no_splash -exit tests/cases/clock_layers_case.tcl
# The layout is built in memory over the kit's LEFs, with global route
# guides made by hand on a 6.9 um gcell grid, and flow/clock_layers.tcl is
# run on it as the global route stage runs it.

source flow/config.tcl
source flow/clock_layers.tcl
set out_dir build/checks/clock_layers_case
file mkdir $out_dir

read_lef $tech_lef
read_lef $cell_lef
set db    [ord::get_db]
set block [odb::dbBlock_create [odb::dbChip_create $db [$db getTech]] slss_top]
$block setDieArea [odb::new_Rect 0 0 400000 400000]

proc place {name cell x y} {
    set master [[ord::get_db] findMaster sky130_fd_sc_hd__$cell]
    set inst [odb::dbInst_create [ord::get_db_block] $master $name]
    $inst setLocation [expr {round($x * 1000)}] [expr {round($y * 1000)}]
    $inst setPlacementStatus PLACED
    return $inst
}

proc clock_net {name driver sinks} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType CLOCK
    lassign $driver inst pin
    [$inst findITerm $pin] connect $net
    foreach {inst pin} $sinks {
        [$inst findITerm $pin] connect $net
    }
    return $net
}

# Guide over gcells, corners given as column and row, layer and via layer
proc guide {net layer via_layer from to} {
    set tech  [ord::get_db_tech]
    set gcell 6900
    lassign $from column_a row_a
    lassign $to   column_b row_b
    set box [odb::new_Rect [expr {min($column_a, $column_b) * $gcell}] [expr {min($row_a, $row_b) * $gcell}] \
                           [expr {(max($column_a, $column_b) + 1) * $gcell}] [expr {(max($row_a, $row_b) + 1) * $gcell}]]
    odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $via_layer] $box 0
}

proc guide_list {net} {
    lmap guide [$net getGuides] {
        set box [$guide getBox]
        list [[$guide getLayer] getName] [[$guide getViaLayer] getName] \
            [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide isJumper] [$guide isCongested]
    }
}

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
# Tree net core_spoke_long: a clkbuf_16 at gcell (7, 14) drives two clkbuf_8
# 300 um away, with 304 um of met1, 41 um of met2 and 14 um of met3.
set root    [place root_buf   clkbuf_16 50  100]
set leaf_a  [place leaf_buf_a clkbuf_8  352 100]
set leaf_b  [place leaf_buf_b clkbuf_8  352 138]
set long [clock_net core_spoke_long [list $root X] [list $leaf_a A $leaf_b A]]
guide $long li1  met1 {7 14}  {7 14}
guide $long met1 met1 {7 14}  {51 14}
guide $long met1 met2 {50 14} {50 14}
guide $long met2 met2 {50 14} {50 20}
guide $long met2 met3 {50 20} {50 20}
guide $long met3 met3 {50 20} {52 20}
guide $long li1  met1 {51 14} {51 14}
guide $long li1  met1 {51 20} {51 20}

# Register clock net core_clk_regs: 200 um of met1 into a flop's CLK, which
# the router keeps on the signal layers.
set reg_buf [place reg_buf clkbuf_4 50  250]
set reg     [place reg     dfxtp_1  250 250]
set regs [clock_net core_clk_regs [list $reg_buf X] [list $reg CLK]]
guide $regs li1  met1 {7 36}  {7 36}
guide $regs met1 met1 {7 36}  {36 36}
guide $regs li1  met1 {36 36} {36 36}

# Tree net core_spoke_short: 41 um of met1 between two tree buffers
set short_root [place short_buf  clkbuf_8 50 350]
set short_leaf [place short_leaf clkbuf_2 90 350]
set short [clock_net core_spoke_short [list $short_root X] [list $short_leaf A]]
guide $short li1  met1 {7 50}  {7 50}
guide $short met1 met1 {7 50}  {13 50}
guide $short li1  met1 {13 50} {13 50}

ord::design_created

# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------
set wrong 0
proc verdict {name passed text} {
    global wrong
    puts [format "%-8s %-5s %s" $name [expr {$passed ? "ok" : "WRONG"}] $text]
    if {!$passed} {
        incr wrong
    }
}

set regs_guides  [guide_list $regs]
set short_guides [guide_list $short]

# The unraised layout is the bad input that the stage must refuse.
set misses [lmap net [clock_layer_misses] {$net getName}]
verdict before [expr {$misses eq "core_spoke_long"}] "misses before the hold: [join $misses {, }]"

set status [catch {hold_clock_layers $out_dir/clock_layers.rpt} message]
set misses [lmap net [clock_layer_misses] {$net getName}]
verdict hold [expr {$status == 0 && [llength $misses] == 0}] \
    "misses after the hold: [llength $misses][expr {$status ? ", stage error: $message" : ""}]"

set low {}
foreach entry [guide_list $long] {
    lassign $entry layer via_layer x0 y0 x1 y1
    if {$layer in {met1 met2} && $x1 - $x0 != $y1 - $y0} {
        lappend low "$layer [expr {($x1 - $x0) / 1000.0}] x [expr {($y1 - $y0) / 1000.0}] um"
    }
}
set lengths [guide_lengths $long]
verdict raised [expr {[llength $low] == 0 && [dict get $lengths met3] > 300 && [dict get $lengths met4] > 40}] \
    "core_spoke_long guides: [join [lmap {layer length} $lengths {format "%s %.0f um" $layer $length}] {, }][expr {[llength $low] ? ", left low: [join $low {, }]" : ""}]"

verdict register [expr {[guide_list $regs] eq $regs_guides}] \
    "core_clk_regs guides [expr {[guide_list $regs] eq $regs_guides ? "unchanged" : "changed"}]"
verdict short [expr {[guide_list $short] eq $short_guides}] \
    "core_spoke_short guides [expr {[guide_list $short] eq $short_guides ? "unchanged" : "changed"}]"

if {$wrong} {
    puts "CLOCK LAYER CASES FAIL  $wrong of 5 cases gave the wrong result"
    exit 1
}
puts "CLOCK LAYER CASES PASS  5 cases"
