run,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2
10_link_route_flow,rp3a_link,stitch,0.13,0,-0.34,n/r,n/a,393411
10_link_route_flow,rp3a_link,cts,0.14,0,0.05,n/r,n/a,414095
10_link_route_flow.before_repair,rp3a_link,global_route,-0.65,-12.93,-0.47,0,n/a,n/r
10_link_route_flow,rp3a_link,global_route,0.60,0,0.09,0,n/a,n/r
10_link_route_flow,rp3a_link,route,0.57,0,0.08,0,0,417548
11_link_hold_and_ports,rp3a_link,cts,0.47,0,0.10,n/r,n/a,407445
11_link_hold_and_ports.before_repair,rp3a_link,global_route,0.47,0,0.04,0,n/a,n/r
11_link_hold_and_ports,rp3a_link,global_route,0.48,0,0.10,0,n/a,n/r
11_link_hold_and_ports,rp3a_link,route,0.50,0,0.07,0,0,409011
13_link_views_from_extraction,rp3a_link,stitch,0.11,0,-0.39,n/r,n/a,918373
13_link_views_from_extraction,rp3a_link,cts,0.35,0,0.10,n/r,n/a,933117
13_link_views_from_extraction,rp3a_link,global_route,0.33,0,0.10,0,n/a,n/r
13_link_views_from_extraction,rp3a_link,route,0.40,0,0.09,n/r,0,935055
23_root_gate_and_overflow,rp3a_link,place,0.11,0,-0.41,1,n/a,917858
23_root_gate_and_overflow,rp3a_link,cts,0.36,0,0.10,n/r,n/a,933012
23_root_gate_and_overflow,rp3a_link,route,0.45,0,0.06,1,0,934683
28_top_overflow_and_signoff,rp3a_link,place,-0.10,-3.32,-0.30,4,n/a,930884
28_top_overflow_and_signoff,rp3a_link,cts,0.27,0,0.10,n/r,n/a,948638
28_top_overflow_and_signoff,rp3a_link,route,0.38,0,0.10,0,0,949801
