name,figure,value
pbg,bench_lane_gbps,128
pbg,cell_area_um2,6911.53
pbg,core_area_um2,26456.5
pbg,die_area_um2,27174.1
pbg,excepted_endpoints,400
pbg,exceptions,21
pbg,hold_slack_ns,0.005127
pbg,max_delays_ns,1
pbg,period_ns,1
pbg,power_mw,94.5842
pbg,setup_slack_ns,0.019789
pbg,synth_cells,38150
pbg,timed_endpoints,35300
pbg,wire_length_um,267016
