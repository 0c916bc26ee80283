name,figure,value
indri_feq,bench_cycles,77256
indri_feq,bench_sustained_mtones,49.362
indri_feq,bench_traffic_end_ns,1.32371e+06
indri_feq,bench_traffic_start_ns,573712
indri_feq,cell_area_um2,1.04842e+06
indri_feq,core_area_um2,6.92153e+06
indri_feq,die_area_um2,1.11153e+07
indri_feq,excepted_endpoints,2634
indri_feq,exceptions,16
indri_feq,hold_slack_ns,0.032438
indri_feq,max_delays_ns,9.7
indri_feq,period_ns,9.708
indri_feq,power_mw,70.2257
indri_feq,setup_slack_ns,0
indri_feq,synth_cells,51635
indri_feq,timed_endpoints,64382
indri_feq,wire_length_um,3.91112e+06
