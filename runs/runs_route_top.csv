run,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2
20_top_route_flow.die_bands.before_repair,rp3a_top,global_route,-0.59,-1.69,0.01,854,n/a,n/r
20_top_route_flow.die_bands,rp3a_top,global_route,0.04,n/r,0.10,n/r,n/a,n/r
20_top_route_flow.die_bands,rp3a_top,route,0.09,0,0.10,n/r,102,1255116
20_top_route_flow.region_chains.before_repair,rp3a_top,global_route,n/r,n/r,n/r,621,n/a,n/r
20_top_route_flow.root_rule.before_repair,rp3a_top,global_route,-0.59,-1.46,-0.12,95,n/a,n/r
20_top_route_flow.root_rule,rp3a_top,global_route,0.41,n/r,0.09,93,n/a,n/r
20_top_route_flow.root_rule,rp3a_top,route,0.40,0,0.10,n/r,86,1254262
20_top_route_flow.hold_padding.before_repair,rp3a_top,global_route,-0.14,-0.14,-0.05,10,n/a,n/r
20_top_route_flow.hold_padding,rp3a_top,global_route,0.63,n/r,0.07,113,n/a,n/r
20_top_route_flow.hold_padding,rp3a_top,route,0.60,0,0.06,n/r,86,1244745
20_top_route_flow.delay_after_mux,rp3a_top,cts,0.95,0,0.05,n/r,n/a,1219294
20_top_route_flow.delay_after_mux,rp3a_top,global_route,0.30,n/r,0.02,6,n/a,n/r
20_top_route_flow.delay_after_mux,rp3a_top,route,0.26,0,-0.01,n/r,86,1231191
20_top_route_flow,rp3a_top,stitch,0.59,0,-0.20,n/r,n/a,1180593
20_top_route_flow,rp3a_top,cts,0.88,0,0.06,n/r,n/a,1221303
20_top_route_flow.before_repair,rp3a_top,global_route,-0.55,-3.15,-0.03,33,n/a,n/r
20_top_route_flow,rp3a_top,global_route,0.26,n/r,0.02,31,n/a,n/r
20_top_route_flow,rp3a_top,route,0.59,0,0.03,n/r,86,1233176
21_top_closure,rp3a_top,stitch,0.83,0,-0.20,n/r,n/a,7183362
21_top_closure,rp3a_top,cts,0.48,0,0.06,n/r,n/a,7231342
21_top_closure,rp3a_top,global_route,0.18,n/r,0.00,175,n/a,n/r
21_top_closure,rp3a_top,route,0.37,0,-0.08,n/r,0,7242992
21_top_closure,rp3a_top,eco,0.37,0,0.12,n/r,0,7259777
23_root_gate_and_overflow.m4_m5_tm1_0.05,rp3a_top,place,n/r,n/r,n/r,10,n/a,n/r
23_root_gate_and_overflow.m4_m5_tm1_0.05,rp3a_top,global_route,n/r,n/r,n/r,26,n/a,n/r
23_root_gate_and_overflow.m4_m5_tm1_0.05,rp3a_top,eco,0.58,0,0.13,n/r,0,n/r
23_root_gate_and_overflow.region_adjustment,rp3a_top,place,n/r,n/r,n/r,840,n/a,n/r
23_root_gate_and_overflow.region_adjustment,rp3a_top,global_route,n/r,n/r,n/r,2765,n/a,n/r
23_root_gate_and_overflow.m2_0.4,rp3a_top,place,n/r,n/r,n/r,5,n/a,n/r
23_root_gate_and_overflow.m2_0.4,rp3a_top,global_route,n/r,n/r,n/r,10,n/a,n/r
23_root_gate_and_overflow.m3_0.2,rp3a_top,place,n/r,n/r,n/r,14,n/a,n/r
23_root_gate_and_overflow.m3_0.2,rp3a_top,global_route,n/r,n/r,n/r,28,n/a,n/r
23_root_gate_and_overflow,rp3a_top,early_route,n/a,n/a,n/a,6,n/a,n/a
23_root_gate_and_overflow,rp3a_top,place,0.82,0,-0.10,3,n/a,7181676
23_root_gate_and_overflow,rp3a_top,cts,0.57,0,0.05,n/r,n/a,7230393
23_root_gate_and_overflow,rp3a_top,global_route,n/r,n/r,n/r,7,n/a,n/r
23_root_gate_and_overflow,rp3a_top,route,0.71,0,0.04,n/r,0,7244003
23_root_gate_and_overflow,rp3a_top,eco,0.72,0,0.12,n/r,0,7260813
28_top_overflow_and_signoff.T0,rp3a_top,global_route,n/r,n/r,n/r,7,n/a,n/r
28_top_overflow_and_signoff,rp3a_top,place,1.01,0,-0.21,1,n/a,6588144
28_top_overflow_and_signoff,rp3a_top,cts,0.21,0,0.05,n/r,n/a,6657567
28_top_overflow_and_signoff,rp3a_top,global_route,n/r,n/r,n/r,0,n/a,n/r
28_top_overflow_and_signoff,rp3a_top,route,0.26,0,0.03,n/r,0,6669515
28_top_overflow_and_signoff,rp3a_top,eco,0.21,0,0.11,n/r,0,6698930
29_restart_behind_waiting_head,rp3a_top,place,0.90,0,-0.20,0,n/a,6594790
29_restart_behind_waiting_head,rp3a_top,cts,0.99,0,0.05,n/r,n/a,6630563
29_restart_behind_waiting_head,rp3a_top,global_route,n/r,n/r,n/r,0,n/a,n/r
29_restart_behind_waiting_head,rp3a_top,route,0.89,0,0.01,n/r,0,6644525
29_restart_behind_waiting_head,rp3a_top,eco,0.89,0,0.12,n/r,0,6652973
