# ============================================================================
# slss_func.sdc
# Functional mode constraints for slss_top
# ============================================================================

set core_period    13.0208
set rx_period      32.552

# ============================================================================
# Clocks
# ============================================================================

# ----------------------------------------------------------------------------
# CORE_CLK
# ----------------------------------------------------------------------------
create_clock -name CORE_CLK -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 0.40 [get_clocks CORE_CLK]
set_clock_uncertainty -hold  0.05 [get_clocks CORE_CLK]

# ----------------------------------------------------------------------------
# RXCLK_A and RXCLK_B
# ----------------------------------------------------------------------------
create_clock -name RXCLK_A -period $rx_period -waveform [list 0 [expr {$rx_period / 2}]] [get_ports rxclk_a]
create_clock -name RXCLK_B -period $rx_period -waveform [list 0 [expr {$rx_period / 2}]] [get_ports rxclk_b]
set_clock_uncertainty -setup 0.65 [get_clocks {RXCLK_A RXCLK_B}]
set_clock_uncertainty -hold  0.05 [get_clocks {RXCLK_A RXCLK_B}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ============================================================================
# Mode
# ============================================================================

# Functional use ties test_mode low, so every clock mux passes its domain
# clock and every reset synchronizer is in circuit.
set_case_analysis 0 [get_ports test_mode]

# Functional use ties scan_en low, so scan flops take D and clock gates
# follow their enables.
set_case_analysis 0 [get_ports scan_en]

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
# Receive ports
# ============================================================================
# Data and frame are valid 1.2 ns either side of each edge at the pin. Both
# edges launch, so setup pairs opposite edges and hold pairs like edges.
foreach {clock lanes} {
    RXCLK_A {rxa_data[*] rxa_frame}
    RXCLK_B {rxb_data[*] rxb_frame}
} {
    set ports [get_ports $lanes]
    set_input_delay -clock $clock -max [expr {$rx_period / 2 - 1.2}] $ports
    set_input_delay -clock $clock -min 1.2 $ports
    set_input_delay -clock $clock -clock_fall -add_delay -max [expr {$rx_period / 2 - 1.2}] $ports
    set_input_delay -clock $clock -clock_fall -add_delay -min 1.2 $ports
}

# ============================================================================
# CORE_CLK ports
# ============================================================================
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival CORE_CLK]

# ----------------------------------------------------------------------------
# South edge
# ----------------------------------------------------------------------------
# The test pins are idle or held here. They take the south budget as well,
# so that a session which releases scan_en still finds every input timed.
set south_inputs  [get_ports {cmd_data[*] cmd_valid sync_bs_frame sync_bs_valid scan_in[*] test_clk test_mode scan_en}]
set south_outputs [get_ports {cmd_ready scan_out[*]}]
set_input_delay  {*}$core_outside -max 7.0 $south_inputs
set_input_delay  {*}$core_outside -min 0.0 $south_inputs
set_output_delay {*}$core_outside -max 7.0 $south_outputs
set_output_delay {*}$core_outside -min 0.0 $south_outputs

# ----------------------------------------------------------------------------
# Notch edges
# ----------------------------------------------------------------------------
set notch_inputs  [get_ports {rpt_ready cov_data[*] cov_valid smp_ready}]
set notch_outputs [get_ports {rpt_data[*] rpt_valid cov_ready smp_data[*] smp_valid smp_last}]
set_input_delay  {*}$core_outside -max 5.2 $notch_inputs
set_input_delay  {*}$core_outside -min 0.0 $notch_inputs
set_output_delay {*}$core_outside -max 5.2 $notch_outputs
set_output_delay {*}$core_outside -min 0.0 $notch_outputs

# ============================================================================
# Asynchronous inputs
# ============================================================================
# The 1PPS input and the three resets are asserted at any time and enter
# through synchronizers. They take the south budget so that they have an
# arrival, and their wires are then held to one core period. Their hold
# checks are dropped because no clock launches them.
set async_inputs [get_ports {sync_pps core_rst_n rxa_rst_n rxb_rst_n}]
set_input_delay {*}$core_outside -max 7.0 $async_inputs
set_input_delay {*}$core_outside -min 0.0 $async_inputs
set_max_delay -ignore_clock_latency $core_period -from $async_inputs
set_false_path -hold -from $async_inputs

# ============================================================================
# Crossings
# ============================================================================
# CORE_CLK and each receive clock are asynchronous. The FIFO Gray pointers,
# the FIFO words they qualify and the synchronized resets cross between them,
# bounded to one core period so that no pointer bit overtakes another. Hold
# is dropped on these paths because their clocks have no fixed phase.
foreach rx_clock {RXCLK_A RXCLK_B} {
    set_max_delay -ignore_clock_latency $core_period -from [get_clocks $rx_clock] -to [get_clocks CORE_CLK]
    set_max_delay -ignore_clock_latency $core_period -from [get_clocks CORE_CLK] -to [get_clocks $rx_clock]
    set_false_path -hold -from [get_clocks $rx_clock] -to [get_clocks CORE_CLK]
    set_false_path -hold -from [get_clocks CORE_CLK] -to [get_clocks $rx_clock]
}

# ============================================================================
# Half-cycle paths in the receive domains
# ============================================================================
# A 45 to 55% duty cycle moves the opposite edge by up to 1.63 ns. Registers
# whose D is launched on the other edge of their own receive clock get that
# on top of 0.65 ns of setup uncertainty. Registers that also capture a port
# are left out, because the port window is tied to each edge.
foreach clock {RXCLK_A RXCLK_B} {
    foreach {capture launch} {rise fall fall rise} {
        set launch_pins [lmap pin [all_registers -${launch}_clock $clock -edge_triggered -clock_pins] {get_full_name $pin}]
        set clock_pins {}
        foreach pin [all_registers -${capture}_clock $clock -edge_triggered -clock_pins] {
            dict set clock_pins [get_full_name [$pin instance]] $pin
        }
        set half_cycle {}
        foreach data_pin [all_registers -${capture}_clock $clock -edge_triggered -data_pins] {
            if {[$data_pin port_name] ne "D"} continue
            set starts [get_fanin -to $data_pin -startpoints_only -flat -trace_arcs enabled]
            set names [lmap start $starts {get_full_name $start}]
            if {1 in [lmap start $starts {$start is_top_level_port}]} continue
            if {[llength [lmap name $names {if {$name in $launch_pins} {set name} continue}]]} {
                lappend half_cycle [dict get $clock_pins [get_full_name [$data_pin instance]]]
            }
        }
        if {[llength $half_cycle]} {
            set_clock_uncertainty -setup [expr {0.65 + 1.63}] $half_cycle
            set_clock_uncertainty -hold  0.05 $half_cycle
        }
    }
}
