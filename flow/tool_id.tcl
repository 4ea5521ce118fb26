# ============================================================================
# tool_id.tcl
# Hashes of the running tool's executable and libraries
# ============================================================================

# Run by openroad and yosys for the stage stamps (flow/flow.mk).
set files [list [file readlink /proc/self/exe]]
set maps [open /proc/self/maps]
foreach line [split [read $maps] \n] {
    set path [lindex $line 5]
    if {[string match *.so* [file tail $path]] && [file isfile $path] && $path ni $files} {
        lappend files $path
    }
}
close $maps

foreach path [lsort $files] {
    puts [exec sha256sum $path]
}
