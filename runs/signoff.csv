name,figure,value
avp_slice,bench_cycles,31672
avp_slice,bench_ingress_beat_rate_pct,100
avp_slice,bench_table_op_interval_cycles,2
avp_slice,bench_walker_header_rate_pct,100
avp_slice,cell_area_um2,8697.28
avp_slice,core_area_um2,47248.5
avp_slice,die_area_um2,48212
avp_slice,excepted_endpoints,10008
avp_slice,exceptions,11
avp_slice,hold_slack_ns,0.005039
avp_slice,max_delays_ns,2.88
avp_slice,period_ns,0.94
avp_slice,power_mw,135.937
avp_slice,setup_slack_ns,0.004796
avp_slice,synth_cells,55392
avp_slice,timed_endpoints,53678
avp_slice,wire_length_um,716675
avp_slice-eco,bench_cycles,31672
avp_slice-eco,bench_ingress_beat_rate_pct,100
avp_slice-eco,bench_table_op_interval_cycles,2
avp_slice-eco,bench_walker_header_rate_pct,100
avp_slice-eco,cell_area_um2,8185.53
avp_slice-eco,core_area_um2,47248.5
avp_slice-eco,die_area_um2,48212
avp_slice-eco,excepted_endpoints,10072
avp_slice-eco,exceptions,11
avp_slice-eco,hold_slack_ns,0.005204
avp_slice-eco,max_delays_ns,2.88
avp_slice-eco,period_ns,0.94
avp_slice-eco,power_mw,134.511
avp_slice-eco,setup_slack_ns,0.016819
avp_slice-eco,synth_cells,55301
avp_slice-eco,timed_endpoints,53678
avp_slice-eco,wire_length_um,592438
