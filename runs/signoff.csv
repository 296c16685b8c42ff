name,figure,value
cpr_lane_group,bench_cycles,6904
cpr_lane_group,bench_gbaud,22.409
cpr_lane_group,bench_stream_end_ns,3539.58
cpr_lane_group,bench_stream_start_ns,1754.58
cpr_lane_group,cell_area_um2,7911.69
cpr_lane_group,core_area_um2,11287
cpr_lane_group,die_area_um2,11825.4
cpr_lane_group,excepted_endpoints,212
cpr_lane_group,exceptions,10
cpr_lane_group,hold_slack_ns,0.005369
cpr_lane_group,max_delays_ns,10.714
cpr_lane_group,period_ns,0.714
cpr_lane_group,power_mw,33.6188
cpr_lane_group,setup_slack_ns,0.006181
cpr_lane_group,synth_cells,58455
cpr_lane_group,timed_endpoints,25612
cpr_lane_group,wire_length_um,374452
cpr_lane_group_eco,bench_cycles,6904
cpr_lane_group_eco,bench_gbaud,22.409
cpr_lane_group_eco,bench_stream_end_ns,3539.58
cpr_lane_group_eco,bench_stream_start_ns,1754.58
cpr_lane_group_eco,cell_area_um2,7911.69
cpr_lane_group_eco,core_area_um2,11287
cpr_lane_group_eco,die_area_um2,11825.4
cpr_lane_group_eco,eco_cells_changed,0
cpr_lane_group_eco,excepted_endpoints,212
cpr_lane_group_eco,exceptions,10
cpr_lane_group_eco,hold_slack_ns,0.005369
cpr_lane_group_eco,max_delays_ns,10.714
cpr_lane_group_eco,period_ns,0.714
cpr_lane_group_eco,power_mw,33.6188
cpr_lane_group_eco,setup_slack_ns,0.006181
cpr_lane_group_eco,synth_cells,58455
cpr_lane_group_eco,timed_endpoints,25612
cpr_lane_group_eco,wire_length_um,374452
cpr_loop,bench_cycles,6904
cpr_loop,bench_gbaud,22.409
cpr_loop,bench_stream_end_ns,3539.58
cpr_loop,bench_stream_start_ns,1754.58
cpr_loop,cell_area_um2,7475.82
cpr_loop,core_area_um2,13728.8
cpr_loop,die_area_um2,15732.4
cpr_loop,excepted_endpoints,308
cpr_loop,exceptions,10
cpr_loop,hold_slack_ns,0.008734
cpr_loop,max_delays_ns,10.714
cpr_loop,period_ns,0.714
cpr_loop,power_mw,28.5025
cpr_loop,setup_slack_ns,0.004876
cpr_loop,synth_cells,52599
cpr_loop,timed_endpoints,26582
cpr_loop,wire_length_um,446301
cpr_loop_eco,bench_cycles,6904
cpr_loop_eco,bench_gbaud,22.409
cpr_loop_eco,bench_stream_end_ns,3539.58
cpr_loop_eco,bench_stream_start_ns,1754.58
cpr_loop_eco,cell_area_um2,7488.3
cpr_loop_eco,core_area_um2,13728.8
cpr_loop_eco,die_area_um2,15732.4
cpr_loop_eco,eco_cells_changed,119
cpr_loop_eco,excepted_endpoints,308
cpr_loop_eco,exceptions,10
cpr_loop_eco,hold_slack_ns,0.008786
cpr_loop_eco,max_delays_ns,10.714
cpr_loop_eco,period_ns,0.714
cpr_loop_eco,power_mw,28.5059
cpr_loop_eco,setup_slack_ns,0.004866
cpr_loop_eco,synth_cells,52843
cpr_loop_eco,timed_endpoints,26586
cpr_loop_eco,wire_length_um,446920
cpr_loop_hold,bench_cycles,6904
cpr_loop_hold,bench_gbaud,22.409
cpr_loop_hold,bench_stream_end_ns,3539.58
cpr_loop_hold,bench_stream_start_ns,1754.58
cpr_loop_hold,cell_area_um2,7525.26
cpr_loop_hold,core_area_um2,13692.4
cpr_loop_hold,die_area_um2,15695.1
cpr_loop_hold,excepted_endpoints,308
cpr_loop_hold,exceptions,10
cpr_loop_hold,hold_cells_changed,0
cpr_loop_hold,hold_slack_ns,0.009563
cpr_loop_hold,max_delays_ns,10.714
cpr_loop_hold,period_ns,0.714
cpr_loop_hold,power_mw,28.9777
cpr_loop_hold,setup_slack_ns,0.00408
cpr_loop_hold,synth_cells,52779
cpr_loop_hold,timed_endpoints,26590
cpr_loop_hold,wire_length_um,438097
cpr_top,bench_cycles,6904
cpr_top,bench_gbaud,22.409
cpr_top,bench_stream_end_ns,3539.58
cpr_top,bench_stream_start_ns,1754.58
cpr_top,cell_area_um2,2962.03
cpr_top,core_area_um2,82889
cpr_top,die_area_um2,84214.1
cpr_top,excepted_endpoints,364
cpr_top,exceptions,15
cpr_top,hold_slack_ns,0.008949
cpr_top,max_delays_ns,14.714
cpr_top,period_ns,0.714
cpr_top,power_mw,184.728
cpr_top,setup_slack_ns,0.033722
cpr_top,synth_cells,7736
cpr_top,timed_endpoints,19260
cpr_top,wire_length_um,454525
cpr_top_eco,bench_cycles,6904
cpr_top_eco,bench_gbaud,22.409
cpr_top_eco,bench_stream_end_ns,3539.58
cpr_top_eco,bench_stream_start_ns,1754.58
cpr_top_eco,cell_area_um2,2962.03
cpr_top_eco,core_area_um2,82889
cpr_top_eco,die_area_um2,84214.1
cpr_top_eco,eco_cells_changed,0
cpr_top_eco,excepted_endpoints,364
cpr_top_eco,exceptions,15
cpr_top_eco,hold_slack_ns,0.008949
cpr_top_eco,max_delays_ns,14.714
cpr_top_eco,period_ns,0.714
cpr_top_eco,power_mw,184.731
cpr_top_eco,setup_slack_ns,0.033722
cpr_top_eco,synth_cells,7736
cpr_top_eco,timed_endpoints,19260
cpr_top_eco,wire_length_um,454525
cpr_top_hold,bench_cycles,6904
cpr_top_hold,bench_gbaud,22.409
cpr_top_hold,bench_stream_end_ns,3539.58
cpr_top_hold,bench_stream_start_ns,1754.58
cpr_top_hold,cell_area_um2,2923.16
cpr_top_hold,core_area_um2,82889
cpr_top_hold,die_area_um2,84214.1
cpr_top_hold,eco_cells_changed,0
cpr_top_hold,excepted_endpoints,364
cpr_top_hold,exceptions,15
cpr_top_hold,hold_slack_ns,0.001713
cpr_top_hold,max_delays_ns,14.714
cpr_top_hold,period_ns,0.714
cpr_top_hold,power_mw,185.57
cpr_top_hold,setup_slack_ns,0.038801
cpr_top_hold,synth_cells,7736
cpr_top_hold,timed_endpoints,19260
cpr_top_hold,wire_length_um,457576
