name,figure,value
rp3a_link,bench_crossbar_latency_cycles,8
rp3a_link,bench_cycles_per_message,9.3006
rp3a_link,bench_frame_latency_cycles,10
rp3a_link,cell_area_um2,437488
rp3a_link,core_area_um2,1.1831e+06
rp3a_link,die_area_um2,1.20184e+06
rp3a_link,excepted_endpoints,0
rp3a_link,exceptions,2
rp3a_link,hold_slack_ns,0.098041
rp3a_link,period_ns,6.6665
rp3a_link,power_mw,35.382
rp3a_link,setup_slack_ns,0.399621
rp3a_link,synth_cells,20458
rp3a_link,timed_endpoints,21576
rp3a_link,wire_length_um,1.65458e+06
rp3a_top,bench_crossbar_latency_cycles,8
rp3a_top,bench_cycles_per_message,9.3006
rp3a_top,bench_frame_latency_cycles,10
rp3a_top,cell_area_um2,1.39776e+06
rp3a_top,core_area_um2,7.72595e+06
rp3a_top,die_area_um2,7.72595e+06
rp3a_top,excepted_endpoints,4000
rp3a_top,exceptions,16
rp3a_top,hold_slack_ns,0.050007
rp3a_top,max_delays_ns,26
rp3a_top,period_ns,6.6665
rp3a_top,power_mw,354.927
rp3a_top,setup_slack_ns,0.753793
rp3a_top,synth_cells,56101
rp3a_top,timed_endpoints,60153
rp3a_top,wire_length_um,6.06166e+06
