name,figure,value
chip_trial,bench_fill_cycles,22
chip_trial,bench_header_lag_cycles,5
chip_trial,bench_link_load_permille,723
chip_trial,bench_link_permille,999
chip_trial,cell_area_um2,9499.11
chip_trial,core_area_um2,7.39633e+06
chip_trial,die_area_um2,7.51307e+06
chip_trial,excepted_endpoints,116
chip_trial,exceptions,9
chip_trial,hold_slack_ns,0.094886
chip_trial,max_delays_ns,122.5
chip_trial,period_ns,12.5
chip_trial,power_mw,132.36
chip_trial,setup_slack_ns,1.87286
chip_trial,synth_cells,168
chip_trial,timed_endpoints,947
chip_trial,wire_length_um,98255.9
csi_agg,bench_fill_cycles,21
csi_agg,bench_header_lag_cycles,4
csi_agg,bench_link_load_permille,723
csi_agg,bench_link_permille,999
csi_agg,cell_area_um2,734894
csi_agg,core_area_um2,6.53096e+06
csi_agg,die_area_um2,6.64091e+06
csi_agg,excepted_endpoints,57826
csi_agg,exceptions,17
csi_agg,hold_slack_ns,0.138881
csi_agg,max_delays_ns,122.5
csi_agg,period_ns,12.5
csi_agg,power_mw,131.035
csi_agg,setup_slack_ns,0.286949
csi_agg,synth_cells,51915
csi_agg,timed_endpoints,73393
csi_agg,wire_length_um,4.86831e+06
