name,figure,value
dfr,bench_frame_cycles,1020
dfr,cell_area_um2,15830.6
dfr,core_area_um2,31674.2
dfr,die_area_um2,32492.9
dfr,excepted_endpoints,1694
dfr,exceptions,18
dfr,hold_slack_ns,0.008424
dfr,max_delays_ns,3.5
dfr,period_ns,1
dfr,power_mw,94.4825
dfr,setup_slack_ns,0.039873
dfr,synth_cells,82913
dfr,timed_endpoints,97544
dfr,wire_length_um,681803
dfr10,bench_frame_cycles,1020
dfr10,bench_ring_depth_8,32
dfr10,bench_ring_depth_9,32
dfr10,cell_area_um2,17873.6
dfr10,core_area_um2,35399.1
dfr10,die_area_um2,36246.1
dfr10,excepted_endpoints,1710
dfr10,exceptions,18
dfr10,hold_slack_ns,0.007516
dfr10,max_delays_ns,3.5
dfr10,period_ns,1
dfr10,power_mw,96.881
dfr10,setup_slack_ns,0.054501
dfr10,synth_cells,94370
dfr10,timed_endpoints,107756
dfr10,wire_length_um,793207
