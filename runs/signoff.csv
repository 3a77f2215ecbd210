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
pbg_compact,bench_lane_gbps,128
pbg_compact,cell_area_um2,7122.78
pbg_compact,core_area_um2,23626.6
pbg_compact,die_area_um2,24305
pbg_compact,excepted_endpoints,514
pbg_compact,exceptions,27
pbg_compact,hold_slack_ns,0.004673
pbg_compact,max_delays_ns,1
pbg_compact,period_ns,1
pbg_compact,power_mw,98.2283
pbg_compact,setup_slack_ns,0.022187
pbg_compact,synth_cells,39215
pbg_compact,timed_endpoints,35390
pbg_compact,wire_length_um,424112
pbg_compact_mute,bench_lane_gbps,128
pbg_compact_mute,cell_area_um2,7207.29
pbg_compact_mute,core_area_um2,23626.6
pbg_compact_mute,die_area_um2,24305
pbg_compact_mute,excepted_endpoints,406
pbg_compact_mute,exceptions,21
pbg_compact_mute,hold_slack_ns,0.004435
pbg_compact_mute,max_delays_ns,1
pbg_compact_mute,period_ns,1
pbg_compact_mute,power_mw,96.7401
pbg_compact_mute,setup_slack_ns,0.0103
pbg_compact_mute,synth_cells,39085
pbg_compact_mute,timed_endpoints,35343
pbg_compact_mute,wire_length_um,416783
pbg_parity_inject,bench_lane_gbps,128
pbg_parity_inject,cell_area_um2,6971.91
pbg_parity_inject,core_area_um2,26456.5
pbg_parity_inject,die_area_um2,27174.1
pbg_parity_inject,excepted_endpoints,406
pbg_parity_inject,exceptions,21
pbg_parity_inject,hold_slack_ns,0.005511
pbg_parity_inject,max_delays_ns,1
pbg_parity_inject,period_ns,1
pbg_parity_inject,power_mw,96.0063
pbg_parity_inject,setup_slack_ns,0.030563
pbg_parity_inject,synth_cells,38677
pbg_parity_inject,timed_endpoints,35311
pbg_parity_inject,wire_length_um,278026
