name,figure,value
pbg,bench_lane_gbps,128
pbg,cell_area_um2,6962.85
pbg,core_area_um2,26456.5
pbg,die_area_um2,27174.1
pbg,excepted_endpoints,406
pbg,exceptions,21
pbg,hold_slack_ns,0.005536
pbg,max_delays_ns,1
pbg,period_ns,1
pbg,power_mw,95.9326
pbg,setup_slack_ns,0.030595
pbg,synth_cells,38502
pbg,timed_endpoints,35279
pbg,wire_length_um,271977
