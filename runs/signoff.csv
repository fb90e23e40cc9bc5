name,figure,value
chip_trial,bench_fill_cycles,22
chip_trial,bench_header_lag_cycles,5
chip_trial,bench_link_load_permille,723
chip_trial,bench_link_permille,999
chip_trial,cell_area_um2,9138.76
chip_trial,core_area_um2,7.39633e+06
chip_trial,die_area_um2,7.51307e+06
chip_trial,excepted_endpoints,120
chip_trial,exceptions,9
chip_trial,hold_slack_ns,0.024632
chip_trial,max_delays_ns,122.5
chip_trial,period_ns,12.5
chip_trial,power_mw,132.049
chip_trial,setup_slack_ns,1.55497
chip_trial,synth_cells,168
chip_trial,timed_endpoints,949
chip_trial,wire_length_um,97740.1
csi_agg,bench_fill_cycles,21
csi_agg,bench_header_lag_cycles,4
csi_agg,bench_link_load_permille,723
csi_agg,bench_link_permille,999
csi_agg,cell_area_um2,699331
csi_agg,core_area_um2,6.53096e+06
csi_agg,die_area_um2,6.64091e+06
csi_agg,excepted_endpoints,57820
csi_agg,exceptions,17
csi_agg,hold_slack_ns,0.096745
csi_agg,max_delays_ns,122.5
csi_agg,period_ns,12.5
csi_agg,power_mw,130.711
csi_agg,setup_slack_ns,0.339597
csi_agg,synth_cells,51915
csi_agg,timed_endpoints,73391
csi_agg,wire_length_um,4.80437e+06
