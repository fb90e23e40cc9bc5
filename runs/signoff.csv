name,figure,value
chip_trial,bench_fill_cycles,22
chip_trial,bench_header_lag_cycles,5
chip_trial,bench_link_load_permille,723
chip_trial,bench_link_permille,999
chip_trial,cell_area_um2,8663.31
chip_trial,core_area_um2,7.39633e+06
chip_trial,die_area_um2,7.51307e+06
chip_trial,excepted_endpoints,116
chip_trial,exceptions,9
chip_trial,hold_slack_ns,0.104122
chip_trial,max_delays_ns,122.5
chip_trial,period_ns,12.5
chip_trial,power_mw,131.511
chip_trial,setup_slack_ns,1.98852
chip_trial,synth_cells,168
chip_trial,timed_endpoints,947
chip_trial,wire_length_um,97212.9
csi_agg,bench_fill_cycles,21
csi_agg,bench_header_lag_cycles,4
csi_agg,bench_link_load_permille,723
csi_agg,bench_link_permille,999
csi_agg,cell_area_um2,731938
csi_agg,core_area_um2,6.53096e+06
csi_agg,die_area_um2,6.64091e+06
csi_agg,excepted_endpoints,57376
csi_agg,exceptions,17
csi_agg,hold_slack_ns,0.123546
csi_agg,max_delays_ns,122.5
csi_agg,period_ns,12.5
csi_agg,power_mw,129.9
csi_agg,setup_slack_ns,1.27583
csi_agg,synth_cells,52224
csi_agg,timed_endpoints,73013
csi_agg,wire_length_um,4.70412e+06
csi_agg_eco,bench_fill_cycles,21
csi_agg_eco,bench_header_lag_cycles,4
csi_agg_eco,bench_link_load_permille,723
csi_agg_eco,bench_link_permille,999
csi_agg_eco,cell_area_um2,734894
csi_agg_eco,core_area_um2,6.53096e+06
csi_agg_eco,die_area_um2,6.64091e+06
csi_agg_eco,excepted_endpoints,57874
csi_agg_eco,exceptions,17
csi_agg_eco,hold_slack_ns,0.138881
csi_agg_eco,max_delays_ns,122.5
csi_agg_eco,period_ns,12.5
csi_agg_eco,power_mw,131.079
csi_agg_eco,setup_slack_ns,0.286949
csi_agg_eco,synth_cells,51975
csi_agg_eco,timed_endpoints,73477
csi_agg_eco,wire_length_um,4.87458e+06
