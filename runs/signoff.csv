name,figure,value
noe_corner_turn,bench_frame_cycles,30101
noe_corner_turn,bench_stall_cycles,0
noe_corner_turn,cell_area_um2,2231.79
noe_corner_turn,core_area_um2,27427.2
noe_corner_turn,die_area_um2,28209.7
noe_corner_turn,excepted_endpoints,0
noe_corner_turn,exceptions,2
noe_corner_turn,hold_slack_ns,-0.006916
noe_corner_turn,period_ns,0.8888
noe_corner_turn,power_mw,74.2836
noe_corner_turn,setup_slack_ns,-0.071986
noe_corner_turn,synth_cells,10298
noe_corner_turn,timed_endpoints,11696
noe_corner_turn,wire_length_um,332569
noe_lane,bench_frame_cycles,30101
noe_lane,bench_stall_cycles,0
noe_lane,cell_area_um2,5721.16
noe_lane,core_area_um2,21980.6
noe_lane,die_area_um2,22650.6
noe_lane,excepted_endpoints,0
noe_lane,exceptions,2
noe_lane,hold_slack_ns,0.000858
noe_lane,period_ns,0.8888
noe_lane,power_mw,55.362
noe_lane,setup_slack_ns,-0.035509
noe_lane,synth_cells,39322
noe_lane,timed_endpoints,11390
noe_lane,wire_length_um,210211
noe_top,bench_frame_cycles,30101
noe_top,bench_stall_cycles,0
noe_top,cell_area_um2,3309.28
noe_top,core_area_um2,144635
noe_top,die_area_um2,146410
noe_top,excepted_endpoints,1378
noe_top,exceptions,18
noe_top,frame_cycles_without_stalls,30101
noe_top,hold_slack_ns,0.019671
noe_top,max_delays_ns,0.8888
noe_top,period_ns,0.8888
noe_top,power_mw,298.539
noe_top,setup_slack_ns,-0.002853
noe_top,synth_cells,12578
noe_top,timed_endpoints,23033
noe_top,wire_length_um,208225
