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
vxe_lane,hold_slack_ns,0.003194
vxe_lane,period_ns,1
vxe_lane,power_mw,37.8369
vxe_lane,setup_slack_ns,0.147492
vxe_lane,synth_cells,38413
vxe_lane,timed_endpoints,32621
vxe_lane,wire_length_um,217827
