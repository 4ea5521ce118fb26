# ============================================================================
# timing_order.tcl
# Timing group order of the hand-off Liberty
# ============================================================================

# From the project root: tclsh tests/cases/timing_order.tcl
# The proc is taken from flow/views.tcl, since sourcing the script reads the
# finished database.
proc fail {message} {
    puts "ORDER FAIL  $message"
    exit 1
}

set source [open flow/views.tcl]
set script [read $source]
close $source
if {![regexp {\nproc sort_timing_groups .*?\n\}\n} $script body]} {
    fail "no sort_timing_groups in flow/views.tcl"
}
eval $body

# Banner dropped, since it names the file
proc case_text {name} {
    set source [open tests/cases/$name]
    set text [read $source]
    close $source
    return [regsub {^(/\*[^\n]*\*/\n)+} $text ""]
}

# Both orders
set first  [case_text timing_order_a.lib]
set second [case_text timing_order_b.lib]
if {$first eq $second} {
    fail "timing_order_a.lib and timing_order_b.lib are in one order"
}
if {[sort_timing_groups $first] ne [sort_timing_groups $second]} {
    fail "the two orders of the timing groups of rxb_frame give different text"
}

# Broken input
if {![catch {sort_timing_groups [case_text bad_timing_group.lib]} message]} {
    fail "bad_timing_group.lib was accepted"
}
puts "ORDER PASS  both orders give the same text, bad_timing_group.lib rejected ($message)"
