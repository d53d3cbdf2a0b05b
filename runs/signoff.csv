name,figure,value
xbar,bench_cells_per_cell_time,8
xbar,cell_area_um2,1.77467e+06
xbar,core_area_um2,6.09224e+06
xbar,die_area_um2,6.19853e+06
xbar,excepted_endpoints,4352
xbar,exceptions,8
xbar,hold_slack_ns,0.029349
xbar,max_delays_ns,25
xbar,period_ns,10
xbar,power_mw,56.701
xbar,setup_slack_ns,1.64143
xbar,synth_cells,56887
xbar,timed_endpoints,83015
xbar,wire_length_um,5.86805e+06
