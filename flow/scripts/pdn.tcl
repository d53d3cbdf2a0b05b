# Power grid

# Connect supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# The rails run parallel to Metal5, so they take via stacks straight up to the TopMetal1
# straps, which also form the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $::env(RAIL_WIDTH) -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $::env(STRAP_TM1_WIDTH) -pitch $::env(STRAP_TM1_PITCH) \
    -offset [expr {$::env(STRAP_TM1_PITCH) / 4.0}]
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM grid
# VDD!, VDDARRAY! and VSS! stand upright on Metal4 across each macro, so horizontal
# Metal5 straps cross them and carry them up to TopMetal1. VDD! covers only a fifth of
# the macro's height, which the pitch leaves several straps to cross.
define_pdn_grid -name sram -macro -cells $::env(MACROS) -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width $::env(STRAP_M5_WIDTH) -pitch $::env(STRAP_M5_PITCH) \
    -offset [expr {$::env(STRAP_M5_PITCH) / 4.0}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen
