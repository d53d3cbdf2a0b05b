# Functional mode constraints

# Core clock
# Release 1.0 runs at 10 ns. Its ECO revision and the compact derivative set CLOCK_PERIOD
# to 9.615 ns, and the fast speed grade sets it to 8.0 ns.
set period 10.0
if {[info exists ::env(CLOCK_PERIOD)]} {
    set period $::env(CLOCK_PERIOD)
}
create_clock -name clk -period $period [get_ports clk]

# Setup uncertainty
# The fast speed grade sets UNCERTAINTY_FROM_PERIOD and takes 3% of its period, 0.24 ns.
# Release 1.0, its ECO revision and the compact derivative were closed with 0.3 ns, 3% of
# 10 ns, and keep it, so that their layouts don't change: at 9.615 ns that is 11 ps more
# than 3%.
set setup_uncertainty 0.3
if {[info exists ::env(UNCERTAINTY_FROM_PERIOD)] && $::env(UNCERTAINTY_FROM_PERIOD)} {
    set setup_uncertainty [format %.3f [expr {0.03 * $period}]]
}
set_clock_uncertainty -setup $setup_uncertainty [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Hold scan_en low, because shift paths are timed in their own mode and the clock gates
# then follow their functional enables.
set_case_analysis 0 [get_ports scan_en]

# Hold test_mode low, because in operation rst_n reaches the core only through the
# reset synchronizer.
set_case_analysis 0 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set ingress_in [get_ports {ig*_data ig*_valid ig*_eop ig*_req}]
set ingress_out [get_ports {ig*_gnt ig*_gnt_out ig*_gnt_rt}]
set egress_in [get_ports {eg*_ready}]
set egress_out [get_ports {eg*_data eg*_valid eg*_first eg*_eop}]
set_load 0.010 $ingress_out
set_load 0.020 $egress_out
set_load 0.020 [get_ports scan_out]

# Port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Ingress managers
set_input_delay {*}$outside -max [expr {0.40 * $period}] $ingress_in
set_input_delay {*}$outside -min 0.0 $ingress_in
set_output_delay {*}$outside -max [expr {0.45 * $period}] $ingress_out
set_output_delay {*}$outside -min 0.0 $ingress_out

# Egress framers
set_input_delay {*}$outside -max [expr {0.50 * $period}] $egress_in
set_input_delay {*}$outside -min 0.0 $egress_in
set_output_delay {*}$outside -max [expr {0.50 * $period}] $egress_out
set_output_delay {*}$outside -min 0.0 $egress_out

# Scan ports
set_input_delay {*}$outside -max [expr {0.40 * $period}] [get_ports scan_in]
set_input_delay {*}$outside -min 0.0 [get_ports scan_in]
set_output_delay {*}$outside -max [expr {0.45 * $period}] [get_ports scan_out]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out]

# Reset
# rst_n is asserted asynchronously and released through the two-stage synchronizer, so
# its pin has no budget and its delay counts from the clock edge.
set_input_delay {*}$outside 0.0 [get_ports rst_n]

# Bound the path from the rst_n pin to the reset pins of the synchronizer's two stages at
# 5 ns, counted without the clock tree's latency, so that the pin's buffers and wire stay
# short whatever the period; the synchronizer then times the release.
set_max_delay 5.0 -ignore_clock_latency -from [get_ports rst_n]

# Drop the hold check on rst_n, because the synchronizer times its release.
set_false_path -hold -from [get_ports rst_n]
