name,figure,value
vxe_lane,bench_dense_lead_cycles,526
vxe_lane,bench_dense_tile_cycles,10318
vxe_lane,bench_sparse_tile_cycles,9792
vxe_lane,bench_tile_cycles,9810
vxe_lane,cell_area_um2,5878.8
vxe_lane,core_area_um2,12957.3
vxe_lane,die_area_um2,13959.5
vxe_lane,excepted_endpoints,0
vxe_lane,exceptions,1
vxe_lane,hold_slack_ns,0.003749
vxe_lane,period_ns,1
vxe_lane,power_mw,37.8379
vxe_lane,setup_slack_ns,0.152877
vxe_lane,synth_cells,38413
vxe_lane,timed_endpoints,32621
vxe_lane,wire_length_um,217794
vxe_lane_eco,bench_dense_lead_cycles,526
vxe_lane_eco,bench_dense_tile_cycles,10318
vxe_lane_eco,bench_sparse_tile_cycles,9792
vxe_lane_eco,bench_tile_cycles,9810
vxe_lane_eco,cell_area_um2,5988.72
vxe_lane_eco,core_area_um2,12957.3
vxe_lane_eco,die_area_um2,13959.5
vxe_lane_eco,excepted_endpoints,0
vxe_lane_eco,exceptions,1
vxe_lane_eco,hold_slack_ns,0.00185
vxe_lane_eco,period_ns,1
vxe_lane_eco,power_mw,37.9727
vxe_lane_eco,setup_slack_ns,0.141878
vxe_lane_eco,synth_cells,38357
vxe_lane_eco,timed_endpoints,32621
vxe_lane_eco,wire_length_um,218998
vxe_top,bench_dense_lead_cycles,526
vxe_top,bench_dense_tile_cycles,10318
vxe_top,bench_sparse_tile_cycles,9792
vxe_top,bench_tile_cycles,9810
vxe_top,cell_area_um2,5026.06
vxe_top,core_area_um2,132055
vxe_top,die_area_um2,135377
vxe_top,excepted_endpoints,84
vxe_top,exceptions,8
vxe_top,hold_slack_ns,0.004482
vxe_top,max_delays_ns,1
vxe_top,period_ns,1
vxe_top,power_mw,307.61
vxe_top,setup_slack_ns,0.053202
vxe_top,synth_cells,21136
vxe_top,timed_endpoints,39093
vxe_top,wire_length_um,389946
vxe_top_eco,bench_dense_lead_cycles,526
vxe_top_eco,bench_dense_tile_cycles,10318
vxe_top_eco,bench_sparse_tile_cycles,9792
vxe_top_eco,bench_tile_cycles,9810
vxe_top_eco,cell_area_um2,4954.88
vxe_top_eco,core_area_um2,132055
vxe_top_eco,die_area_um2,135377
vxe_top_eco,excepted_endpoints,84
vxe_top_eco,exceptions,8
vxe_top_eco,hold_slack_ns,0.005786
vxe_top_eco,max_delays_ns,1
vxe_top_eco,period_ns,1
vxe_top_eco,power_mw,308.903
vxe_top_eco,setup_slack_ns,0.063499
vxe_top_eco,synth_cells,21438
vxe_top_eco,timed_endpoints,39093
vxe_top_eco,wire_length_um,391872
