name,figure,value
ramie_ois,bench_first_pair_cycles,10
ramie_ois,bench_row_cycles_8k,3840
ramie_ois,bench_warp_ready_cycles,137
ramie_ois,cell_area_um2,8668.85
ramie_ois,core_area_um2,23844.6
ramie_ois,die_area_um2,25224.9
ramie_ois,excepted_endpoints,784
ramie_ois,exceptions,16
ramie_ois,hold_slack_ns,0.002297
ramie_ois,max_delays_ns,0.909
ramie_ois,period_ns,0.909
ramie_ois,power_mw,29.0143
ramie_ois,setup_slack_ns,0.006003
ramie_ois,synth_cells,62318
ramie_ois,timed_endpoints,34533
ramie_ois,wire_length_um,362444
ramie_ois_eco,bench_first_pair_cycles,10
ramie_ois_eco,bench_row_cycles_8k,3840
ramie_ois_eco,bench_warp_ready_cycles,125
ramie_ois_eco,cell_area_um2,8532.03
ramie_ois_eco,core_area_um2,23844.6
ramie_ois_eco,die_area_um2,25224.9
ramie_ois_eco,excepted_endpoints,609
ramie_ois_eco,exceptions,16
ramie_ois_eco,hold_slack_ns,0.003009
ramie_ois_eco,max_delays_ns,0.909
ramie_ois_eco,period_ns,0.909
ramie_ois_eco,power_mw,28.9994
ramie_ois_eco,setup_slack_ns,0.004946
ramie_ois_eco,synth_cells,63382
ramie_ois_eco,timed_endpoints,34473
ramie_ois_eco,wire_length_um,349556
