# ============================================================================
# pdn.tcl
# Core and SRAM power grid on met4 and met5
# ============================================================================

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -pin_pattern {^VPB$}
add_global_connection -net VDD -pin_pattern {^vccd1$}
add_global_connection -net VSS -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -pin_pattern {^VNB$}
add_global_connection -net VSS -pin_pattern {^vssd1$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
define_pdn_grid -name core_grid -voltage_domains CORE -pins [lindex $strap_layers end]
add_pdn_stripe -grid core_grid -layer met1 -width $rail_width -followpins
foreach layer $strap_layers width $strap_width pitch $strap_pitch offset $strap_offset {
    add_pdn_stripe -grid core_grid -layer $layer -width $width -pitch $pitch -offset $offset
}
add_pdn_connect -grid core_grid -layers {met1 met4}
add_pdn_connect -grid core_grid -layers {met4 met5}

# ----------------------------------------------------------------------------
# SRAM grids
# ----------------------------------------------------------------------------
# Each SRAM has its vccd1 and vssd1 rings on met3 and met4. The met5 straps
# of the core grid pass over the array and drop vias onto the met4 sides.
define_pdn_grid -name sram_grid -voltage_domains CORE -macro -cells $sram_masters \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo] -grid_over_boundary
add_pdn_connect -grid sram_grid -layers {met4 met5}

pdngen
