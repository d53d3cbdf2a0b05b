# Cell and macro libraries

# Read the platform's views of the cells, which sign-off reads too, and the kit's views of
# the SRAMs, which the platform lacks.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $::env(MACROS) {
    read_lef $sram/lef/$macro.lef
}

# Read the slow corner
# Liberty is left out where only a picture is drawn or each corner is read apart.
if {![info exists skip_liberty]} {
    read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
    foreach macro $::env(MACROS) {
        read_liberty $sram/lib/${macro}_slow_1p08V_125C.lib
    }
}
