name,figure,value
noe_corner_turn,bench_frame_cycles,30101
noe_corner_turn,bench_stall_cycles,0
noe_corner_turn,cell_area_um2,1733.46
noe_corner_turn,core_area_um2,27427.2
noe_corner_turn,die_area_um2,28209.7
noe_corner_turn,excepted_endpoints,0
noe_corner_turn,exceptions,2
noe_corner_turn,hold_slack_ns,0.006154
noe_corner_turn,period_ns,0.8888
noe_corner_turn,power_mw,72.4866
noe_corner_turn,setup_slack_ns,0.009306
noe_corner_turn,synth_cells,9762
noe_corner_turn,timed_endpoints,11772
noe_corner_turn,wire_length_um,324322
noe_lane,bench_frame_cycles,30101
noe_lane,bench_stall_cycles,0
noe_lane,cell_area_um2,5773.96
noe_lane,core_area_um2,21980.6
noe_lane,die_area_um2,22650.6
noe_lane,excepted_endpoints,0
noe_lane,exceptions,2
noe_lane,hold_slack_ns,0.011707
noe_lane,period_ns,0.8888
noe_lane,power_mw,55.8445
noe_lane,setup_slack_ns,0.005067
noe_lane,synth_cells,40133
noe_lane,timed_endpoints,11418
noe_lane,wire_length_um,223239
noe_lane_half_even,bench_frame_cycles,30101
noe_lane_half_even,bench_stall_cycles,0
noe_lane_half_even,cell_area_um2,5791.58
noe_lane_half_even,cells_added_or_moved,177
noe_lane_half_even,core_area_um2,21980.6
noe_lane_half_even,die_area_um2,22650.6
noe_lane_half_even,excepted_endpoints,0
noe_lane_half_even,exceptions,2
noe_lane_half_even,hold_slack_ns,0.011772
noe_lane_half_even,period_ns,0.8888
noe_lane_half_even,power_mw,55.8814
noe_lane_half_even,setup_slack_ns,0.004258
noe_lane_half_even,synth_cells,39808
noe_lane_half_even,timed_endpoints,11418
noe_lane_half_even,wire_length_um,225090
noe_top,bench_frame_cycles,30101
noe_top,bench_stall_cycles,0
noe_top,cell_area_um2,3329.81
noe_top,core_area_um2,144635
noe_top,die_area_um2,146410
noe_top,excepted_endpoints,1378
noe_top,exceptions,18
noe_top,frame_cycles_without_stalls,30101
noe_top,hold_slack_ns,0.019996
noe_top,max_delays_ns,0.8888
noe_top,period_ns,0.8888
noe_top,power_mw,298.139
noe_top,setup_slack_ns,0.0089
noe_top,synth_cells,11777
noe_top,timed_endpoints,22988
noe_top,wire_length_um,221967
noe_top_half_even,bench_frame_cycles,30101
noe_top_half_even,bench_stall_cycles,0
noe_top_half_even,cell_area_um2,3329.81
noe_top_half_even,core_area_um2,144635
noe_top_half_even,die_area_um2,146410
noe_top_half_even,excepted_endpoints,1378
noe_top_half_even,exceptions,18
noe_top_half_even,frame_cycles_without_stalls,30101
noe_top_half_even,hold_slack_ns,0.019996
noe_top_half_even,max_delays_ns,0.8888
noe_top_half_even,period_ns,0.8888
noe_top_half_even,power_mw,298.287
noe_top_half_even,setup_slack_ns,0.0089
noe_top_half_even,synth_cells,11777
noe_top_half_even,timed_endpoints,22988
noe_top_half_even,wire_length_um,221967
