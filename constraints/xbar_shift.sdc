# Scan shift mode constraints

# Shift clock on the core clock pin
set period 40.0
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 1.2 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Hold scan_en high, because the tester keeps it high through the shift, which opens
# every clock gate and selects the scan inputs of the flip-flops.
set_case_analysis 1 [get_ports scan_en]

# Hold test_mode high, because the tester owns reset during scan and the reset
# synchronizer is bypassed.
set_case_analysis 1 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Scan chains and every other timed port
set timed_in [get_ports {scan_in ig*_data ig*_valid ig*_eop ig*_req eg*_ready}]
set_input_delay {*}$outside -max [expr {0.40 * $period}] $timed_in
set_input_delay {*}$outside -min 0.0 $timed_in
set_output_delay {*}$outside -max [expr {0.45 * $period}] [all_outputs]
set_output_delay {*}$outside -min 0.0 [all_outputs]

# Reset
# With the synchronizer bypassed rst_n reaches every flip-flop directly, and its delay
# counts from the clock edge.
set_input_delay {*}$outside 0.0 [get_ports rst_n]

# Bound the reset tree at half the shift period, whatever the clock tree adds, because
# the tester holds rst_n steady through the shift.
set_max_delay 20.0 -ignore_clock_latency -from [get_ports rst_n]

# Drop the hold check on rst_n, because it never changes during the shift.
set_false_path -hold -from [get_ports rst_n]
