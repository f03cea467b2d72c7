name,figure,value
ctc-base,bench_one_port_refresh_cycles,2179
ctc-base,bench_refresh_cycles,1181
ctc-base,cell_area_um2,1.10261e+06
ctc-base,core_area_um2,3.49158e+06
ctc-base,die_area_um2,3.63376e+06
ctc-base,excepted_endpoints,17072
ctc-base,exceptions,22
ctc-base,hold_slack_ns,0.043473
ctc-base,max_delays_ns,8.695
ctc-base,period_ns,8.695
ctc-base,power_mw,71.4136
ctc-base,setup_slack_ns,0.166095
ctc-base,synth_cells,57958
ctc-base,timed_endpoints,49846
ctc-base,wire_length_um,4.69802e+06
ctc-eco1,bench_one_port_refresh_cycles,2179
ctc-eco1,bench_refresh_cycles,1181
ctc-eco1,cell_area_um2,1.1086e+06
ctc-eco1,core_area_um2,3.49158e+06
ctc-eco1,die_area_um2,3.63376e+06
ctc-eco1,excepted_endpoints,17114
ctc-eco1,exceptions,22
ctc-eco1,hold_slack_ns,0.053493
ctc-eco1,max_delays_ns,8.695
ctc-eco1,period_ns,8.695
ctc-eco1,power_mw,71.6434
ctc-eco1,setup_slack_ns,0.006535
ctc-eco1,synth_cells,58314
ctc-eco1,timed_endpoints,50018
ctc-eco1,wire_length_um,4.77866e+06
ctc-eco2,bench_one_port_refresh_cycles,2179
ctc-eco2,bench_refresh_cycles,1181
ctc-eco2,cell_area_um2,1.11054e+06
ctc-eco2,core_area_um2,3.49158e+06
ctc-eco2,die_area_um2,3.63376e+06
ctc-eco2,excepted_endpoints,17136
ctc-eco2,exceptions,22
ctc-eco2,hold_slack_ns,0.05352
ctc-eco2,max_delays_ns,8.695
ctc-eco2,period_ns,8.695
ctc-eco2,power_mw,71.7104
ctc-eco2,setup_slack_ns,0.004276
ctc-eco2,synth_cells,57674
ctc-eco2,timed_endpoints,50084
ctc-eco2,wire_length_um,4.79197e+06
