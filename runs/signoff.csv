name,figure,value
indri_feq,bench_cycles,77256
indri_feq,bench_sustained_mtones,49.362
indri_feq,bench_traffic_end_ns,1.32371e+06
indri_feq,bench_traffic_start_ns,573712
indri_feq,cell_area_um2,1.11266e+06
indri_feq,core_area_um2,6.76333e+06
indri_feq,die_area_um2,1.09146e+07
indri_feq,excepted_endpoints,2578
indri_feq,exceptions,16
indri_feq,hold_slack_ns,-0.593397
indri_feq,max_delays_ns,9.7
indri_feq,period_ns,9.708
indri_feq,power_mw,35.0706
indri_feq,setup_slack_ns,-4.89902
indri_feq,synth_cells,51434
indri_feq,timed_endpoints,62921
indri_feq,wire_length_um,3.92059e+06
