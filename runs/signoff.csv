name,figure,value
longyan_ec,bench_cancellation_db,18.72
longyan_ec,bench_cycles,42686
longyan_ec,bench_latency_cycles,8112
longyan_ec,bench_output_interval_cycles,13
longyan_ec,cell_area_um2,1.0272e+06
longyan_ec,core_area_um2,5.73873e+06
longyan_ec,die_area_um2,5.79239e+06
longyan_ec,excepted_endpoints,1394
longyan_ec,exceptions,5
longyan_ec,hold_slack_ns,0.107241
longyan_ec,max_delays_ns,28.167
longyan_ec,period_ns,9.389
longyan_ec,power_mw,213.075
longyan_ec,setup_slack_ns,0.502067
longyan_ec,synth_cells,82872
longyan_ec,timed_endpoints,62774
longyan_ec,wire_length_um,4.87474e+06
longyan_ec_eco,bench_cancellation_db,18.72
longyan_ec_eco,bench_cycles,42686
longyan_ec_eco,bench_latency_cycles,8112
longyan_ec_eco,bench_output_interval_cycles,13
longyan_ec_eco,cell_area_um2,1.02849e+06
longyan_ec_eco,core_area_um2,5.73873e+06
longyan_ec_eco,die_area_um2,5.79239e+06
longyan_ec_eco,eco_cells_changed_pct,0.481849
longyan_ec_eco,excepted_endpoints,1394
longyan_ec_eco,exceptions,5
longyan_ec_eco,hold_slack_ns,0.138248
longyan_ec_eco,max_delays_ns,28.167
longyan_ec_eco,period_ns,9.389
longyan_ec_eco,power_mw,215.036
longyan_ec_eco,setup_slack_ns,0.362702
longyan_ec_eco,synth_cells,82872
longyan_ec_eco,timed_endpoints,62774
longyan_ec_eco,wire_length_um,4.87565e+06
longyan_ec_lanes2,bench_cancellation_db,15
longyan_ec_lanes2,bench_cycles,42686
longyan_ec_lanes2,bench_latency_cycles,8112
longyan_ec_lanes2,bench_output_interval_cycles,13
longyan_ec_lanes2,cell_area_um2,768048
longyan_ec_lanes2,core_area_um2,4.35566e+06
longyan_ec_lanes2,die_area_um2,4.40241e+06
longyan_ec_lanes2,excepted_endpoints,1276
longyan_ec_lanes2,exceptions,5
longyan_ec_lanes2,hold_slack_ns,0.061851
longyan_ec_lanes2,max_delays_ns,28.167
longyan_ec_lanes2,period_ns,9.389
longyan_ec_lanes2,power_mw,161.825
longyan_ec_lanes2,setup_slack_ns,0.329034
longyan_ec_lanes2,synth_cells,57343
longyan_ec_lanes2,timed_endpoints,49220
longyan_ec_lanes2,wire_length_um,3.6432e+06
longyan_ec_metal,bench_cancellation_db,18.72
longyan_ec_metal,bench_cycles,42686
longyan_ec_metal,bench_latency_cycles,8112
longyan_ec_metal,bench_output_interval_cycles,13
longyan_ec_metal,cell_area_um2,1.02849e+06
longyan_ec_metal,core_area_um2,5.73873e+06
longyan_ec_metal,die_area_um2,5.79239e+06
longyan_ec_metal,excepted_endpoints,1398
longyan_ec_metal,exceptions,5
longyan_ec_metal,hold_slack_ns,0.137269
longyan_ec_metal,max_delays_ns,28.167
longyan_ec_metal,period_ns,9.389
longyan_ec_metal,power_mw,215.144
longyan_ec_metal,setup_slack_ns,0.361003
longyan_ec_metal,synth_cells,83967
longyan_ec_metal,timed_endpoints,62782
longyan_ec_metal,wire_length_um,4.90624e+06
longyan_ec_metal2,bench_cancellation_db,18.72
longyan_ec_metal2,bench_cycles,42686
longyan_ec_metal2,bench_latency_cycles,8112
longyan_ec_metal2,bench_output_interval_cycles,13
longyan_ec_metal2,cell_area_um2,1.02849e+06
longyan_ec_metal2,core_area_um2,5.73873e+06
longyan_ec_metal2,die_area_um2,5.79239e+06
longyan_ec_metal2,excepted_endpoints,1394
longyan_ec_metal2,exceptions,5
longyan_ec_metal2,hold_slack_ns,0.137337
longyan_ec_metal2,max_delays_ns,28.167
longyan_ec_metal2,period_ns,9.389
longyan_ec_metal2,power_mw,215.119
longyan_ec_metal2,setup_slack_ns,0.36153
longyan_ec_metal2,synth_cells,83281
longyan_ec_metal2,timed_endpoints,62778
longyan_ec_metal2,wire_length_um,4.90472e+06
