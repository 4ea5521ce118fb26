# ============================================================================
# spare_cases.tcl
# Small spare cell layouts for the spare check
# ============================================================================

# From the project root:
#   openroad -no_init -no_splash -exit tests/cases/spare_cases.tcl
# Each case is built in memory over the kit's LEFs and written as a database
# and a netlist, then scripts/spare_check.tcl runs on it in its own session.
# The good case must pass and every broken one must fail on its own cell.
# FLOW_CONFIG names the settings file that gives spare_reach,
# flow/config.tcl by default.

source flow/config.tcl
set config  [expr {[info exists ::env(FLOW_CONFIG)] && $::env(FLOW_CONFIG) ne "" ? $::env(FLOW_CONFIG) : "flow/config.tcl"}]
set out_dir build/checks/spare_cases

read_lef $tech_lef
read_lef $cell_lef
set db [ord::get_db]

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
# Two groups 260 um apart on a 400 um square, three functional cells within
# reach of one of them, and a tap, an antenna diode and a decap far from both.
set spares {
    tie    conb_1
    nand2  nand2_2
    nor2   nor2_2
    inv    inv_2
    mux2   mux2_1
    dff    sdfrtp_1
    diode0 diode_2
}
set ties {00_00 {40 40} 01_00 {300 40}}
set functional {
    u_flop sdfrtp_1           150 30
    u_a    buf_1              100 100
    u_b    buf_1              280 120
    u_tap  tapvpwrvgnd_1      200 380
    u_ant  diode_2            10  390
    u_cap  decap_4            390 390
}

proc place {block name cell x y} {
    set master [[ord::get_db] findMaster sky130_fd_sc_hd__$cell]
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation [expr {round($x * 1000)}] [expr {round($y * 1000)}]
    $inst setPlacementStatus PLACED
    return $inst
}

proc connect {block inst pin net_name} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $net_name]
    }
    [$inst findITerm $pin] connect $net
}

proc build {fault} {
    global spares ties functional out_dir
    set db [ord::get_db]
    if {[$db getChip] ne "NULL"} {
        odb::dbChip_destroy [$db getChip]
    }
    set block [odb::dbBlock_create [odb::dbChip_create $db [$db getTech]] slss_top]
    $block setDieArea [odb::new_Rect 0 0 400000 400000]

    # Functional cells
    foreach {name cell x y} $functional {
        place $block $name $cell $x $y
    }
    connect $block [$block findInst u_flop] Q func_q
    connect $block [$block findInst u_a] A func_q
    connect $block [$block findInst u_a] X func_a
    connect $block [$block findInst u_b] A func_a
    if {$fault eq "far"} {
        place $block u_far buf_1 200 350
    }

    # Spare groups, inputs on the group's LO, outputs open
    if {$fault ne "empty"} {
        foreach {group origin} $ties {
            lassign $origin x y
            set offset 0
            foreach {function cell} $spares {
                set inst [place $block spare_${group}_$function $cell [expr {$x + $offset}] $y]
                set offset [expr {$offset + 6}]
                if {$function eq "tie"} {
                    connect $block $inst LO spare_${group}_lo
                    continue
                }
                if {$function eq "diode0"} continue
                foreach iterm [$inst getITerms] {
                    if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
                        $iterm connect [$block findNet spare_${group}_lo]
                    }
                }
            }
        }
    }
    switch $fault {
        untied {
            set iterm [[$block findInst spare_01_00_nand2] findITerm B]
            $iterm disconnect
            $iterm connect [$block findNet spare_00_00_lo]
        }
        output {
            connect $block [$block findInst spare_00_00_inv] Y func_a
        }
    }

    # The timer's network sees a block made by odb calls only once told.
    ord::design_created
    file mkdir $out_dir/$fault
    write_db $out_dir/$fault/slss_final.odb
    write_verilog $out_dir/$fault/slss_top.v
    if {$fault eq "netlist"} {
        set source [open $out_dir/$fault/slss_top.v]
        set lines [split [read $source] \n]
        close $source
        set sink [open $out_dir/$fault/slss_top.v w]
        puts -nonewline $sink [join [lsearch -all -inline -not $lines "*spare_01_00_dff *"] \n]
        close $sink
    }
}

# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------
# Each case with the line that its check must print, or PASS.
set cases {
    good    {SPARES PASS}
    untied  {SPARES FAIL  spare_01_00_nand2: input B is on spare_00_00_lo}
    output  {SPARES FAIL  spare_00_00_inv: output Y is on net func_a}
    far     {SPARES FAIL  u_far: no spare tie cell within}
    netlist {SPARES FAIL  spare_01_00_dff: missing from the netlist}
    empty   {SPARES FAIL  no spare groups}
    reach   {SPARES FAIL  spare_reach is not set}
}

set wrong 0
foreach {fault expected} $cases {
    build $fault
    set case_config $config
    if {$fault eq "reach"} {
        set case_config $out_dir/reach/config.tcl
        close [open $case_config w]
    }
    set status [catch {
        exec env DATABASE=$out_dir/$fault/slss_final.odb NETLIST=$out_dir/$fault/slss_top.v \
            OUT_DIR=$out_dir/$fault FLOW_CONFIG=$case_config \
            openroad -no_init -no_splash -exit scripts/spare_check.tcl 2>@1
    } output]
    set seen [lsearch -all -inline [split $output \n] "SPARES *"]
    set match [lsearch -glob $seen "$expected*"]
    set matched [expr {$match >= 0}]
    set passed [expr {$expected eq "SPARES PASS" ? $status == 0 && $matched : $status != 0 && $matched}]
    puts [format "%-8s %-5s %s" $fault [expr {$passed ? "ok" : "WRONG"}] [lindex $seen [expr {$matched ? $match : 0}]]]
    if {!$passed} {
        puts "         expected: $expected"
        puts [join [lmap line [split $output \n] {string cat "         " $line}] \n]
        incr wrong
    }
}
if {$wrong} {
    puts "SPARE CASES FAIL  $wrong of [expr {[llength $cases] / 2}] cases gave the wrong verdict"
    exit 1
}
puts "SPARE CASES PASS  [expr {[llength $cases] / 2}] cases"
