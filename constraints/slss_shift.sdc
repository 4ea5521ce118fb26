# ============================================================================
# slss_shift.sdc
# Scan shift mode constraints for slss_top
# ============================================================================

set test_period    40.0

# ============================================================================
# Clocks
# ============================================================================

# ----------------------------------------------------------------------------
# TEST_CLK
# ----------------------------------------------------------------------------
create_clock -name TEST_CLK -period $test_period [get_ports test_clk]
set_clock_uncertainty -setup 0.40 [get_clocks TEST_CLK]
set_clock_uncertainty -hold  0.05 [get_clocks TEST_CLK]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ============================================================================
# Mode
# ============================================================================

# test_mode is high throughout test, so the clock muxes hand every domain
# to TEST_CLK and the reset synchronizers are bypassed.
set_case_analysis 1 [get_ports test_mode]

# scan_en is left free. The tester lowers it for each capture pulse, so the
# functional paths between the three domains are timed on TEST_CLK along
# with the shift paths, and capture hold across domains is checked.

# ============================================================================
# Drive, load and derates
# ============================================================================
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_max_transition 1.0 [current_design]

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The SRAMs have a typical view only, so their delays carry 10%. By the
# kit's older 32x256 macro, whose views span several corners, 10% covers the
# process corner but not the 1.60 V and 1.95 V supplies of the slow and fast
# corners. scripts/sram_margin.tcl checks each SRAM group against 1.25 late
# and 0.80 early.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */sky130_sram_*]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */sky130_sram_*]

# ============================================================================
# Ports
# ============================================================================
# Every port is driven or sampled by the tester on TEST_CLK. The domain
# clock inputs are idle behind the clock muxes and take the same budget.
source /opt/signoff/sdc.tcl
set test_outside [at_mean_arrival TEST_CLK]

set_input_delay  {*}$test_outside -max 7.0 [all_inputs -no_clocks]
set_input_delay  {*}$test_outside -min 0.0 [all_inputs -no_clocks]
set_output_delay {*}$test_outside -max 7.0 [all_outputs]
set_output_delay {*}$test_outside -min 0.0 [all_outputs]
