name,figure,value
xbar,bench_cells_per_cell_time,8
xbar,cell_area_um2,1.82983e+06
xbar,core_area_um2,6.09224e+06
xbar,die_area_um2,6.19853e+06
xbar,excepted_endpoints,4856
xbar,exceptions,8
xbar,hold_slack_ns,0.058826
xbar,max_delays_ns,25
xbar,period_ns,10
xbar,power_mw,58.7591
xbar,setup_slack_ns,0.756235
xbar,synth_cells,60386
xbar,timed_endpoints,84921
xbar,wire_length_um,6.19701e+06
xbar_eco,bench_cells_per_cell_time,8
xbar_eco,cell_area_um2,1.82983e+06
xbar_eco,core_area_um2,6.09224e+06
xbar_eco,die_area_um2,6.19853e+06
xbar_eco,excepted_endpoints,4856
xbar_eco,exceptions,8
xbar_eco,hold_slack_ns,0.058826
xbar_eco,max_delays_ns,25
xbar_eco,period_ns,9.615
xbar_eco,power_mw,61.1046
xbar_eco,setup_slack_ns,0.756235
xbar_eco,synth_cells,60386
xbar_eco,timed_endpoints,84921
xbar_eco,wire_length_um,6.19701e+06
