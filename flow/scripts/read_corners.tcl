# Cell and macro libraries at two corners

# Setup is timed at the slow corner and hold at both. The SRAMs' fast views are at
# -55 C, the kit's only fast corner for them. A script that wants one corner sets
# corners first.
if {![info exists corners]} {
    set corners {slow fast}
}
define_corners {*}$corners
set skip_liberty 1
source flow/scripts/read_libraries.tcl

set cell_views {slow slow_1p08V_125C fast fast_1p32V_m40C}
set macro_views {slow slow_1p08V_125C fast fast_1p32V_m55C}
foreach corner $corners {
    read_liberty -corner $corner $platform/lib/sg13g2_stdcell_[dict get $cell_views $corner].lib
    foreach macro $::env(MACROS) {
        read_liberty -corner $corner $sram/lib/${macro}_[dict get $macro_views $corner].lib
    }
}
