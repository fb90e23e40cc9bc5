name,figure,value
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
