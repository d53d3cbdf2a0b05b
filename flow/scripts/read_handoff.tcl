# Hand-off constraints in the timer alone

# Read the hand-off netlist, parasitics and one mode's constraints with no flow script or
# helper loaded, and time them. The make target fails on any warning or error.
set views_dir $::env(VIEWS_DIR)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $::env(MACROS) {
    read_liberty $sram/lib/${macro}_slow_1p08V_125C.lib
}
read_verilog $views_dir/$::env(DESIGN).v
link_design $::env(DESIGN)
read_spef $views_dir/$::env(DESIGN)_slow.spef
read_sdc $::env(HANDOFF_SDC)
if {[llength [info commands at_mean_arrival]]} {
    error "read_handoff: a helper of the sign-off tools was loaded"
}
puts "read_handoff: $::env(HANDOFF_SDC)"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
