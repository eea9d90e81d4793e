name,figure,value
rp3a_link,bench_crossbar_latency_cycles,8
rp3a_link,bench_cycles_per_message,9.3006
rp3a_link,bench_frame_latency_cycles,10
rp3a_link,cell_area_um2,425595
rp3a_link,core_area_um2,1.36088e+06
rp3a_link,die_area_um2,1.38083e+06
rp3a_link,excepted_endpoints,0
rp3a_link,exceptions,2
rp3a_link,hold_slack_ns,0.073775
rp3a_link,period_ns,6.6665
rp3a_link,power_mw,34.3376
rp3a_link,setup_slack_ns,0.385101
rp3a_link,synth_cells,19887
rp3a_link,timed_endpoints,21354
rp3a_link,wire_length_um,1.51687e+06
