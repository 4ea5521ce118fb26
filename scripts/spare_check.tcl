# ============================================================================
# spare_check.tcl
# Spare cell groups of the final database
# ============================================================================

set failures {}

proc fail {message} {
    puts "SPARES FAIL  $message"
    exit 1
}

proc miss {message} {
    lappend ::failures $message
}

foreach name {DATABASE NETLIST OUT_DIR} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
set database $::env(DATABASE)
set netlist  $::env(NETLIST)
set out_dir  $::env(OUT_DIR)
set config   [expr {[info exists ::env(FLOW_CONFIG)] && $::env(FLOW_CONFIG) ne "" ? $::env(FLOW_CONFIG) : "flow/config.tcl"}]

foreach file [list $database $netlist $config] {
    if {![file exists $file]} {
        fail "$file not found"
    }
}
source $config
if {![info exists spare_reach] || ![string is double -strict $spare_reach] || $spare_reach <= 0} {
    fail "spare_reach is not set in $config"
}
file mkdir $out_dir

# ============================================================================
# Netlist
# ============================================================================
# Instance lines of write_verilog, one cell a line
set netlist_cells {}
set source [open $netlist]
set text [read $source]
close $source
foreach line [split $text \n] {
    if {[regexp {^\s*(sky130_\w+)\s+\\?(\S+)\s*\(} $line -> master name]} {
        dict set netlist_cells $name $master
    }
}
if {[dict size $netlist_cells] == 0} {
    fail "no cell instances read from $netlist"
}

# ============================================================================
# Database
# ============================================================================
read_db $database
set block [ord::get_db_block]
if {$block eq "NULL"} {
    fail "$database holds no block"
}
if {![regexp "(^|\n)\\s*module\\s+[$block getName]\\s*\\(" $text]} {
    fail "$netlist has no module [$block getName]"
}
set dbu [$block getDbUnitsPerMicron]

# Spares by group, every other placed standard cell by origin
set groups {}
set cells {}
set skipped 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match spare_* $name]} {
        if {![regexp {^spare_(\d\d)_(\d\d)_([a-z][a-z0-9_]*)$} $name -> col row function]} {
            miss "$name: spare name outside spare_<col>_<row>_<function>"
            continue
        }
        dict set groups ${col}_$row $function $inst
        continue
    }
    set master [$inst getMaster]
    if {[$master isBlock] || ![string match CORE* [$master getType]] || ![$inst isPlaced]} {
        continue
    }
    if {[regexp {__(fill|tapvpwrvgnd|decap|diode|fakediode)} [$master getName]]} {
        incr skipped
        continue
    }
    lassign [$inst getLocation] x y
    lappend cells [list $name $x $y]
}
if {[dict size $groups] == 0} {
    fail "no spare groups in $database"
}

# ============================================================================
# Groups
# ============================================================================
set ties {}
set functions {}
foreach group [lsort [dict keys $groups]] {
    set members [dict get $groups $group]
    set tie_net_name spare_${group}_lo
    set tie_net NULL

    # Tie cell
    if {![dict exists $members tie]} {
        miss "spare_$group: group has no tie cell spare_${group}_tie"
    } else {
        set tie [dict get $members tie]
        set tie_name [$tie getName]
        if {[[$tie getMaster] getName] ne "sky130_fd_sc_hd__conb_1"} {
            miss "$tie_name: tie cell is [[$tie getMaster] getName], not sky130_fd_sc_hd__conb_1"
        }
        set low [$tie findITerm LO]
        set high [$tie findITerm HI]
        if {$low eq "NULL" || [$low getNet] eq "NULL" || [[$low getNet] getName] ne $tie_net_name} {
            miss "$tie_name: LO is not on $tie_net_name"
        } else {
            set tie_net [$low getNet]
        }
        if {$high ne "NULL" && [$high getNet] ne "NULL"} {
            miss "$tie_name: HI is on net [[$high getNet] getName]"
        }
        if {[$tie isPlaced]} {
            lassign [$tie getLocation] x y
            lappend ties [list $group $x $y]
        }
    }

    # Pins of every spare
    foreach function [lsort [dict keys $members]] {
        set inst [dict get $members $function]
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        dict set functions $function 1
        if {![$inst isPlaced]} {
            miss "$name: not placed"
        }
        if {![dict exists $netlist_cells $name]} {
            miss "$name: missing from the netlist $netlist"
        } elseif {[dict get $netlist_cells $name] ne $master} {
            miss "$name: $master in the database, [dict get $netlist_cells $name] in the netlist"
        }
        if {$function eq "tie"} {
            continue
        }
        set diode [regexp {__diode_} $master]
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
                continue
            }
            set pin [[$iterm getMTerm] getName]
            set net [$iterm getNet]
            if {$diode} {
                if {$net ne "NULL"} {
                    miss "$name: diode pin $pin is on net [$net getName]"
                }
            } elseif {[$iterm isOutputSignal]} {
                if {$net ne "NULL"} {
                    miss "$name: output $pin is on net [$net getName]"
                }
            } elseif {$net eq "NULL"} {
                miss "$name: input $pin is on no net"
            } elseif {[$net getName] ne $tie_net_name || $net ne $tie_net} {
                miss "$name: input $pin is on [$net getName], not on $tie_net_name driven by spare_${group}_tie"
            }
        }
    }

    # Tie net reaches its own group only. Antenna diodes that the router
    # adds to it are allowed.
    if {$tie_net ne "NULL"} {
        foreach iterm [$tie_net getITerms] {
            set inst [$iterm getInst]
            if {![string match spare_${group}_* [$inst getName]] && ![regexp {__diode_} [[$inst getMaster] getName]]} {
                miss "[$inst getName]: pin [[$iterm getMTerm] getName] is on $tie_net_name of another group"
            }
        }
        foreach bterm [$tie_net getBTerms] {
            miss "spare_${group}_tie: $tie_net_name reaches port [$bterm getName]"
        }
    }
}

# ============================================================================
# Reach
# ============================================================================
# Tie cells are binned in squares of the reach, so that the nearest one of
# a cell lies in its own square or one of the eight around it.
set reach [expr {round($spare_reach * $dbu)}]
set bins {}
foreach tie $ties {
    lassign $tie group x y
    dict lappend bins [expr {$x / $reach}],[expr {$y / $reach}] $tie
}
set farthest 0
set far 0
foreach cell $cells {
    lassign $cell name x y
    set column [expr {$x / $reach}]
    set row [expr {$y / $reach}]
    set nearest ""
    foreach dx {-1 0 1} {
        foreach dy {-1 0 1} {
            set key [expr {$column + $dx}],[expr {$row + $dy}]
            if {![dict exists $bins $key]} continue
            foreach tie [dict get $bins $key] {
                set distance [expr {abs([lindex $tie 1] - $x) + abs([lindex $tie 2] - $y)}]
                if {$nearest eq "" || $distance < $nearest} {
                    set nearest $distance
                }
            }
        }
    }
    if {$nearest eq "" || $nearest > $reach} {
        incr far
        miss "$name: no spare tie cell within $spare_reach um of its origin"
    } elseif {$nearest > $farthest} {
        set farthest $nearest
    }
}

# ============================================================================
# Report
# ============================================================================
set functions [concat tie [lsort [lsearch -all -inline -not [dict keys $functions] tie]]]
set width 12
foreach function $functions {
    set width [expr {max($width, [string length $function] + 2)}]
}
set lines {}
lappend lines "Spare groups of $database"
lappend lines "Netlist $netlist, reach $spare_reach um"
lappend lines ""
set header [format "%-8s %10s %10s" group x_um y_um]
set rule [string repeat - [expr {30 + [llength $functions] * ($width + 1)}]]
foreach function $functions {
    append header [format " %-${width}s" $function]
}
lappend lines [string trimright $header] $rule
set spare_count 0
foreach group [lsort [dict keys $groups]] {
    set members [dict get $groups $group]
    set location {- -}
    if {[dict exists $members tie]} {
        lassign [[dict get $members tie] getLocation] x y
        set location [list [format %.2f [expr {double($x) / $dbu}]] [format %.2f [expr {double($y) / $dbu}]]]
    }
    set row [format "%-8s %10s %10s" $group {*}$location]
    foreach function $functions {
        set cell -
        if {[dict exists $members $function]} {
            regsub {^sky130_fd_sc_hd__} [[[dict get $members $function] getMaster] getName] {} cell
            incr spare_count
        }
        append row [format " %-${width}s" $cell]
    }
    lappend lines [string trimright $row]
}
lappend lines $rule
lappend lines ""
lappend lines [format "%d groups, %d spare cells, %d placed standard cells, farthest %.2f um from a tie cell (%d fill, tap, decap and diode cells left out)" \
    [dict size $groups] $spare_count [llength $cells] [expr {double($farthest) / $dbu}] $skipped]
lappend lines ""
foreach failure $failures {
    lappend lines "FAIL  $failure"
}

set sink [open $out_dir/spares.rpt w]
puts $sink [join $lines \n]
close $sink

# The console gets the first failures of each kind, the report all of them.
puts [join [lrange $lines 0 end-[llength $failures]] \n]
set shown {}
foreach failure $failures {
    regsub {^\S+: } $failure {} kind
    regsub -all {\S*\d\S*} $kind N kind
    dict incr shown $kind
    if {[dict get $shown $kind] <= 10} {
        puts "SPARES FAIL  $failure"
    }
}
if {[llength $failures]} {
    puts "SPARES FAIL  [llength $failures] failures ($far cells out of reach), listed in $out_dir/spares.rpt"
    exit 1
}
puts "SPARES PASS  [dict size $groups] groups, every cell within $spare_reach um of a tie cell"
