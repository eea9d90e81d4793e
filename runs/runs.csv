run,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2
00_before,rp3a_link,place,-0.11,-0.18,n/r,15757,n/a,n/r
00_before,rp3a_top,place,-1.15,-1825,n/r,6604,n/a,n/r
01_link_memory_column.tie_cells,rp3a_link,place,0.06,n/r,n/r,13790,n/a,n/r
01_link_memory_column.soft_channels,rp3a_link,place,-0.02,n/r,n/r,1039,n/a,n/r
01_link_memory_column.mouth_buffers,rp3a_link,place,-0.09,-0.99,n/r,766,n/a,n/r
01_link_memory_column.read_regions,rp3a_link,place,-2.63,n/r,n/r,22455,n/a,n/r
01_link_memory_column.route_table_west,rp3a_link,place,-0.21,-1.63,n/r,6,n/a,n/r
01_link_memory_column.pins_east,rp3a_link,place,-0.21,-1.50,-0.56,24,n/a,n/r
01_link_memory_column,rp3a_link,early_route,n/a,n/a,n/a,0,n/a,n/a
01_link_memory_column,rp3a_link,place,0.15,0,-0.42,0,n/a,390245
02_top_channel_and_pins.pins_east,rp3a_top,place,0.88,0,n/r,5655,n/a,n/r
02_top_channel_and_pins.soft_channel,rp3a_top,place,0.68,0,-0.19,2684,n/a,n/r
02_top_channel_and_pins.links_south,rp3a_top,place,0.60,0,-0.18,231,n/a,n/r
02_top_channel_and_pins.pin_band,rp3a_top,place,0.57,0,n/r,39,n/a,n/r
02_top_channel_and_pins,rp3a_top,early_route,n/a,n/a,n/a,78,n/a,n/a
02_top_channel_and_pins,rp3a_top,place,0.65,0,-0.19,57,n/a,1192793
04_partition_width_and_lane_pins.widened,rp3a_link,early_route,n/a,n/a,n/a,3,n/a,n/a
04_partition_width_and_lane_pins.widened,rp3a_link,place,0.11,0,-0.37,1,n/a,n/r
04_partition_width_and_lane_pins.widened,rp3a_top,early_route,n/a,n/a,n/a,419,n/a,n/a
04_partition_width_and_lane_pins.widened,rp3a_top,place,0.43,0,-0.20,274,n/a,n/r
04_partition_width_and_lane_pins.corridor_region,rp3a_top,place,-0.98,-20.73,-0.20,467395,n/a,n/r
04_partition_width_and_lane_pins.lane_pins,rp3a_top,early_route,n/a,n/a,n/a,90,n/a,n/a
04_partition_width_and_lane_pins.lane_pins,rp3a_top,place,0.26,0,-0.19,27,n/a,n/r
04_partition_width_and_lane_pins.corridor_200,rp3a_top,early_route,n/a,n/a,n/a,405,n/a,n/a
04_partition_width_and_lane_pins.corridor_200,rp3a_top,place,0.55,0,-0.20,407,n/a,n/r
04_partition_width_and_lane_pins.spare_blocked,rp3a_top,early_route,n/a,n/a,n/a,163,n/a,n/a
04_partition_width_and_lane_pins.spare_blocked,rp3a_top,place,0.22,0,-0.20,244,n/a,n/r
04_partition_width_and_lane_pins.adapter_region,rp3a_top,early_route,n/a,n/a,n/a,21474,n/a,n/a
04_partition_width_and_lane_pins.adapter_region,rp3a_top,place,0.54,0,-0.18,32022,n/a,n/r
04_partition_width_and_lane_pins,rp3a_link,early_route,n/a,n/a,n/a,1,n/a,n/a
04_partition_width_and_lane_pins,rp3a_link,place,0.13,0,-0.36,1,n/a,393219
04_partition_width_and_lane_pins,rp3a_top,early_route,n/a,n/a,n/a,13,n/a,n/a
04_partition_width_and_lane_pins,rp3a_top,place,0.60,0,-0.20,16,n/a,1188735
05_spine_margin_and_top_density.before,rp3a_link,early_route,n/a,n/a,n/a,1,n/a,n/a
05_spine_margin_and_top_density.before,rp3a_link,place,0.11,0,-0.41,6,n/a,408677
05_spine_margin_and_top_density.before,rp3a_top,early_route,n/a,n/a,n/a,23,n/a,n/a
05_spine_margin_and_top_density.before,rp3a_top,place,0.89,0,-0.20,36,n/a,1193902
05_spine_margin_and_top_density.density_055,rp3a_top,early_route,n/a,n/a,n/a,12,n/a,n/a
05_spine_margin_and_top_density.density_055,rp3a_top,place,0.64,0,n/r,32,n/a,n/r
05_spine_margin_and_top_density.spine_margin_24,rp3a_top,early_route,n/a,n/a,n/a,15,n/a,n/a
05_spine_margin_and_top_density.spine_margin_24,rp3a_top,place,0.89,0,n/r,18,n/a,n/r
05_spine_margin_and_top_density.spine_margin_48,rp3a_top,early_route,n/a,n/a,n/a,9,n/a,n/a
05_spine_margin_and_top_density.spine_margin_48,rp3a_top,place,0.71,0,n/r,18,n/a,n/r
05_spine_margin_and_top_density.corner_density,rp3a_top,early_route,n/a,n/a,n/a,59,n/a,n/a
05_spine_margin_and_top_density.corner_density,rp3a_top,place,0.92,0,n/r,73,n/a,n/r
05_spine_margin_and_top_density,rp3a_link,early_route,n/a,n/a,n/a,1,n/a,n/a
05_spine_margin_and_top_density,rp3a_link,place,0.11,0,-0.41,6,n/a,408677
05_spine_margin_and_top_density,rp3a_top,early_route,n/a,n/a,n/a,7,n/a,n/a
05_spine_margin_and_top_density,rp3a_top,place,0.82,0,-0.20,12,n/a,1196891
31_release_faults_and_final_netlist,rp3a_link,place,-0.09,-3.98,-0.26,5,n/a,931731
31_release_faults_and_final_netlist,rp3a_link,cts,0.29,0,0.10,n/r,n/a,948737
31_release_faults_and_final_netlist,rp3a_link,route,0.38,0,0.10,0,0,950713
31_release_faults_and_final_netlist,rp3a_top,place,0.61,0,-0.21,3,n/a,6595952
31_release_faults_and_final_netlist,rp3a_top,cts,0.85,0,0.05,n/r,n/a,6635288
31_release_faults_and_final_netlist,rp3a_top,route,0.93,0,-0.00,n/r,0,6647305
31_release_faults_and_final_netlist,rp3a_top,eco,0.93,0,0.09,n/r,0,6661241
33_slot_choice_and_hunt,rp3a_link,place,-0.09,-3.31,-0.25,2,n/a,932402
33_slot_choice_and_hunt,rp3a_link,cts,0.17,0,0.10,n/r,n/a,948995
33_slot_choice_and_hunt,rp3a_link,route,0.24,0,0.07,0,0,951432
33_slot_choice_and_hunt,rp3a_top,place,0.87,0,-0.21,1,n/a,6597447
33_slot_choice_and_hunt,rp3a_top,cts,0.82,0,0.05,n/r,n/a,6629093
33_slot_choice_and_hunt,rp3a_top,route,0.83,0,-0.01,n/r,0,6641070
33_slot_choice_and_hunt,rp3a_top,eco,0.83,0,0.12,n/r,0,6653323
34_exact_hunt_trial,rp3a_link,place,-0.11,-3.68,-0.29,1,n/a,954719
34_exact_hunt_trial,rp3a_link,cts,0.32,0,0.10,n/r,n/a,974547
34_exact_hunt_trial,rp3a_link,route,0.49,0,0.08,0,0,980332
34_overrun_per_class,rp3a_link,place,-0.08,-2.97,-0.25,3,n/a,928309
34_overrun_per_class,rp3a_link,cts,0.31,0,0.10,n/r,n/a,946072
34_overrun_per_class,rp3a_link,route,0.40,0,0.09,0,0,946948
34_overrun_per_class,rp3a_top,place,0.84,0,-0.21,1,n/a,6588282
34_overrun_per_class,rp3a_top,cts,0.87,0,0.05,n/r,n/a,6629716
34_overrun_per_class,rp3a_top,route,1.04,0,0.03,1,0,6641642
34_overrun_per_class,rp3a_top,eco,1.04,0,0.09,n/r,0,6655112
