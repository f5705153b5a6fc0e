name,figure,value
acl_frontend,bench_latency_cycles,9
acl_frontend,bench_lookup_mlps,1054.74
acl_frontend,cell_area_um2,1969.99
acl_frontend,core_area_um2,2612.74
acl_frontend,die_area_um2,2831.09
acl_frontend,excepted_endpoints,0
acl_frontend,exceptions,2
acl_frontend,hold_slack_ns,0.000603
acl_frontend,period_ns,0.8888
acl_frontend,power_mw,2.26052
acl_frontend,setup_slack_ns,0.011221
acl_frontend,synth_cells,9833
acl_frontend,timed_endpoints,10302
acl_frontend,wire_length_um,106370
acl_frontend_b1,bench_latency_cycles,9
acl_frontend_b1,bench_lookup_mlps,1054.74
acl_frontend_b1,cell_area_um2,1969.99
acl_frontend_b1,core_area_um2,2612.74
acl_frontend_b1,die_area_um2,2831.09
acl_frontend_b1,excepted_endpoints,0
acl_frontend_b1,exceptions,2
acl_frontend_b1,hold_slack_ns,0.000606
acl_frontend_b1,period_ns,0.8888
acl_frontend_b1,power_mw,2.26089
acl_frontend_b1,setup_slack_ns,0.005406
acl_frontend_b1,synth_cells,9857
acl_frontend_b1,timed_endpoints,10302
acl_frontend_b1,wire_length_um,106492
acl_slice,bench_latency_cycles,9
acl_slice,bench_lookup_mlps,1054.74
acl_slice,cell_area_um2,1828.99
acl_slice,core_area_um2,17086.6
acl_slice,die_area_um2,17665.7
acl_slice,excepted_endpoints,0
acl_slice,exceptions,2
acl_slice,hold_slack_ns,0.007185
acl_slice,period_ns,0.8888
acl_slice,power_mw,36.2881
acl_slice,setup_slack_ns,0.019027
acl_slice,synth_cells,11946
acl_slice,timed_endpoints,7510
acl_slice,wire_length_um,187906
acl_slice_b1,bench_latency_cycles,9
acl_slice_b1,bench_lookup_mlps,1054.74
acl_slice_b1,cell_area_um2,1828.99
acl_slice_b1,core_area_um2,17086.6
acl_slice_b1,die_area_um2,17665.7
acl_slice_b1,excepted_endpoints,0
acl_slice_b1,exceptions,2
acl_slice_b1,hold_slack_ns,0.007178
acl_slice_b1,period_ns,0.8888
acl_slice_b1,power_mw,36.2888
acl_slice_b1,setup_slack_ns,0.018978
acl_slice_b1,synth_cells,11880
acl_slice_b1,timed_endpoints,7512
acl_slice_b1,wire_length_um,188389
acl_slice_d2,bench_latency_cycles,9
acl_slice_d2,bench_lookup_mlps,1054.74
acl_slice_d2,cell_area_um2,1837.2
acl_slice_d2,core_area_um2,13585.6
acl_slice_d2,die_area_um2,14095.8
acl_slice_d2,excepted_endpoints,0
acl_slice_d2,exceptions,2
acl_slice_d2,hold_slack_ns,0.011873
acl_slice_d2,period_ns,0.8888
acl_slice_d2,power_mw,36.277
acl_slice_d2,setup_slack_ns,0.014965
acl_slice_d2,synth_cells,11890
acl_slice_d2,timed_endpoints,7510
acl_slice_d2,wire_length_um,172892
acl_top,bench_latency_cycles,9
acl_top,bench_lookup_mlps,1054.74
acl_top,cell_area_um2,2481.62
acl_top,core_area_um2,118979
acl_top,die_area_um2,119451
acl_top,excepted_endpoints,494
acl_top,exceptions,12
acl_top,hold_slack_ns,0.005605
acl_top,max_delays_ns,0.8888
acl_top,period_ns,0.8888
acl_top,power_mw,165.564
acl_top,setup_slack_ns,0.042651
acl_top,synth_cells,5725
acl_top,timed_endpoints,11933
acl_top,wire_length_um,505422
acl_top_b1,bench_latency_cycles,9
acl_top_b1,bench_lookup_mlps,1054.74
acl_top_b1,cell_area_um2,2481.62
acl_top_b1,core_area_um2,118979
acl_top_b1,die_area_um2,119451
acl_top_b1,excepted_endpoints,494
acl_top_b1,exceptions,12
acl_top_b1,hold_slack_ns,0.005605
acl_top_b1,max_delays_ns,0.8888
acl_top_b1,period_ns,0.8888
acl_top_b1,power_mw,167.824
acl_top_b1,setup_slack_ns,0.042644
acl_top_b1,synth_cells,5725
acl_top_b1,timed_endpoints,11933
acl_top_b1,wire_length_um,505422
