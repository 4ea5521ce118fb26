# ============================================================================
# synth.tcl
# Yosys synthesis of slss_top for the slow corner
# ============================================================================

yosys -import
source flow/config.tcl

set out_dir $build_dir/synth
file mkdir $out_dir

# ----------------------------------------------------------------------------
# Read
# ----------------------------------------------------------------------------
read_liberty -overwrite -setattr liberty_cell -lib $slow_lib {*}$sram_libs

set blackboxes {}
foreach master $sram_masters {
    lappend blackboxes --blackboxed-module $master
}
read_slang --top $design_top --keep-hierarchy --ignore-assertions {*}$blackboxes {*}$::env(SLSS_RTL)
setattr -unset init
hierarchy -check -top $design_top

# ----------------------------------------------------------------------------
# Hierarchy
# ----------------------------------------------------------------------------
# Modules two instance levels deep or less keep their boundaries, so cells
# count by unit and equal registers of two lanes are never merged. Deeper
# ones (adder trees, clock gates, synchronizers) are flattened into them, so
# that tied-off inputs fold away: kept whole, they left 3,200 gates with
# constant outputs. A uniquified name holds the instance path, in which
# generate scopes (g_*) are no level.
foreach module [split [tee -q -s result.string select -list-mod =*] "\n"] {
    if {![regexp {^[^$]+\$[^.]+\.(.+)$} $module -> path]} continue
    set levels [llength [lsearch -all -inline -not -glob [split $path .] {g_*}]]
    if {$levels <= 2} {
        setattr -mod -set keep_hierarchy 1 =[string map {[ ? ] ?} $module]
    }
}
flatten

# ----------------------------------------------------------------------------
# Generic synthesis
# ----------------------------------------------------------------------------
# The steps of synth, run one by one so that every RTL register keeps a
# flop under its own name, as the comparison with the RTL needs. Arrays are
# mapped word by word before a memory pass can widen them and renumber their
# bits, and state machines keep their encoding (no fsm). Every opt runs with
# -keepdc, under which opt_merge leaves apart flops without an initial value,
# so the bank's group copies, which split the row fanout, are not merged.
hierarchy -check -top $design_top
yosys proc
opt_expr -keepdc
opt_clean
memory_collect
memory_map
opt -nodffe -nosdff -keepdc
wreduce -keepdc
peepopt
opt_clean
booth
alumacc
share
opt -keepdc
opt_clean

opt -fast -full -keepdc
opt -full -keepdc
techmap -map +/techmap.v -map $adder_map
opt -fast -keepdc
opt_clean -purge

# Flops take the name of the register they hold.
splitnets
yosys rename -wire t:*DFF*

# ----------------------------------------------------------------------------
# Mapping
# ----------------------------------------------------------------------------
set dont_use_args {}
foreach cell $synth_dont_use {
    lappend dont_use_args -dont_use $cell
}

dfflibmap -liberty $slow_lib {*}$dont_use_args
opt

set constraints [open $out_dir/abc.constr w]
puts $constraints "set_driving_cell $abc_driver"
puts $constraints "set_load $abc_load_ff"
close $constraints

# One mapping pass only. Each further restructure and remap let shorter
# cones slow down to the longest path of their module, which turned the
# detector's 25-bit power sum into a 19.8 ns ripple of maj3 cells. Yosys
# passes no -D target into a script file, so none is given.
abc -script flow/abc_delay.script -liberty $slow_lib {*}$dont_use_args \
    -constr $out_dir/abc.constr

setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell $tie_cell HI -locell $tie_cell LO

# ----------------------------------------------------------------------------
# Reports and netlist
# ----------------------------------------------------------------------------
tee -o $out_dir/slss_synth_check.txt check -assert -mapped
tee -o $out_dir/slss_synth_cells.txt stat -liberty $slow_lib {*}[concat {*}[lmap lib $sram_libs {list -liberty $lib}]]
write_verilog -noattr -noexpr -nohex -nodec $out_dir/slss_synth.v

# ----------------------------------------------------------------------------
# Cells by unit
# ----------------------------------------------------------------------------
# Counted on a flattened copy, by the first instance under the top. Each
# uniquified module name holds its base module and instance path.
set module_of [dict create $design_top $design_top]
foreach module [split [tee -q -s result.string select -list-mod =*] "\n"] {
    if {[regexp {^([^$]+)\$[^.]+\.([^.]+)$} $module -> base path]} {
        dict set module_of $path $base
    }
}

setattr -mod -unset keep_hierarchy =*
flatten
set counts [dict create]
foreach cell [split [string trim [tee -q -s result.string select -list $design_top/t:sky130_*]] "\n"] {
    regsub {^\$flatten\\} [lindex [split $cell /] 1] {} path
    set parts [split $path .]
    set unit [lindex $parts 0]
    dict incr counts [expr {[llength $parts] > 1 && ![string match {$*} $unit] ? $unit : $design_top}]
}

set summary [open $out_dir/slss_synth_modules.txt w]
puts $summary [format "%-20s %-24s %8s" instance module cells]
set total 0
foreach unit [lsort [dict keys $counts]] {
    set module [expr {[dict exists $module_of $unit] ? [dict get $module_of $unit] : $design_top}]
    puts $summary [format "%-20s %-24s %8d" $unit $module [dict get $counts $unit]]
    incr total [dict get $counts $unit]
}
puts $summary [format "%-20s %-24s %8d" total "" $total]
close $summary
