name,figure,value
xbar,bench_cells_per_cell_time,8
xbar,cell_area_um2,1.83402e+06
xbar,core_area_um2,6.09224e+06
xbar,die_area_um2,6.19853e+06
xbar,excepted_endpoints,4856
xbar,exceptions,8
xbar,hold_slack_ns,0.020788
xbar,max_delays_ns,25
xbar,period_ns,10
xbar,power_mw,58.5577
xbar,setup_slack_ns,1.59275
xbar,synth_cells,60690
xbar,timed_endpoints,84921
xbar,wire_length_um,6.31386e+06
xbar_compact,bench_cells_per_cell_time,8
xbar_compact,cell_area_um2,1.82658e+06
xbar_compact,core_area_um2,4.8625e+06
xbar_compact,die_area_um2,4.95751e+06
xbar_compact,excepted_endpoints,4856
xbar_compact,exceptions,8
xbar_compact,hold_slack_ns,0.005568
xbar_compact,max_delays_ns,25
xbar_compact,period_ns,9.615
xbar_compact,power_mw,60.1157
xbar_compact,setup_slack_ns,1.48188
xbar_compact,synth_cells,60725
xbar_compact,timed_endpoints,84921
xbar_compact,wire_length_um,6.1398e+06
xbar_eco,bench_cells_per_cell_time,8
xbar_eco,cell_area_um2,1.84852e+06
xbar_eco,core_area_um2,6.09224e+06
xbar_eco,die_area_um2,6.19853e+06
xbar_eco,excepted_endpoints,4856
xbar_eco,exceptions,8
xbar_eco,hold_slack_ns,0.116278
xbar_eco,max_delays_ns,25
xbar_eco,period_ns,9.615
xbar_eco,power_mw,61.1035
xbar_eco,setup_slack_ns,1.21647
xbar_eco,synth_cells,60690
xbar_eco,timed_endpoints,84921
xbar_eco,wire_length_um,6.33749e+06
xbar_eco2,bench_cells_per_cell_time,8
xbar_eco2,cell_area_um2,1.87297e+06
xbar_eco2,core_area_um2,6.09224e+06
xbar_eco2,die_area_um2,6.19853e+06
xbar_eco2,excepted_endpoints,4856
xbar_eco2,exceptions,8
xbar_eco2,hold_slack_ns,0.118725
xbar_eco2,max_delays_ns,25
xbar_eco2,period_ns,9.615
xbar_eco2,power_mw,61.1204
xbar_eco2,setup_slack_ns,0.384246
xbar_eco2,synth_cells,60920
xbar_eco2,timed_endpoints,84921
xbar_eco2,wire_length_um,6.36852e+06
xbar_eco3,bench_cells_per_cell_time,8
xbar_eco3,cell_area_um2,1.87297e+06
xbar_eco3,core_area_um2,6.09224e+06
xbar_eco3,die_area_um2,6.19853e+06
xbar_eco3,excepted_endpoints,4856
xbar_eco3,exceptions,8
xbar_eco3,hold_slack_ns,0.118795
xbar_eco3,max_delays_ns,25
xbar_eco3,period_ns,9.615
xbar_eco3,power_mw,61.1255
xbar_eco3,setup_slack_ns,0.377772
xbar_eco3,synth_cells,60874
xbar_eco3,timed_endpoints,84921
xbar_eco3,wire_length_um,6.37341e+06
xbar_fast,bench_cells_per_cell_time,8
xbar_fast,cell_area_um2,1.8388e+06
xbar_fast,core_area_um2,6.09224e+06
xbar_fast,die_area_um2,6.19853e+06
xbar_fast,excepted_endpoints,4856
xbar_fast,exceptions,8
xbar_fast,hold_slack_ns,0.035929
xbar_fast,max_delays_ns,25
xbar_fast,period_ns,8
xbar_fast,power_mw,73.379
xbar_fast,setup_slack_ns,0.13539
xbar_fast,synth_cells,60689
xbar_fast,timed_endpoints,84921
xbar_fast,wire_length_um,6.31638e+06
