name,figure,value
brisk_pkf,bench_frame_cycles,256
brisk_pkf,bench_latency_cycles,1156
brisk_pkf,bench_workload_end_ns,25962
brisk_pkf,bench_workload_start_ns,20928
brisk_pkf,cell_area_um2,27316.5
brisk_pkf,core_area_um2,87494.6
brisk_pkf,die_area_um2,88137.3
brisk_pkf,excepted_endpoints,328
brisk_pkf,exceptions,14
brisk_pkf,hold_slack_ns,0.002383
brisk_pkf,max_delays_ns,10.909
brisk_pkf,period_ns,0.909
brisk_pkf,power_mw,54.3401
brisk_pkf,setup_slack_ns,0.006298
brisk_pkf,synth_cells,153962
brisk_pkf,timed_endpoints,142150
brisk_pkf,wire_length_um,1.49035e+06
