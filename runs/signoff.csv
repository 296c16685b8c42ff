name,figure,value
cpr_lane_group,bench_cycles,6904
cpr_lane_group,bench_gbaud,22.409
cpr_lane_group,bench_stream_end_ns,3539.58
cpr_lane_group,bench_stream_start_ns,1754.58
cpr_lane_group,cell_area_um2,7740.49
cpr_lane_group,core_area_um2,11281.4
cpr_lane_group,die_area_um2,11841.3
cpr_lane_group,excepted_endpoints,212
cpr_lane_group,exceptions,10
cpr_lane_group,hold_slack_ns,0.00642
cpr_lane_group,max_delays_ns,10.714
cpr_lane_group,period_ns,0.714
cpr_lane_group,power_mw,33.3226
cpr_lane_group,setup_slack_ns,0.001438
cpr_lane_group,synth_cells,58455
cpr_lane_group,timed_endpoints,25448
cpr_lane_group,wire_length_um,373221
