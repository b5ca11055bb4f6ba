name,figure,value
dfr,bench_frame_cycles,1020
dfr,cell_area_um2,15392.1
dfr,core_area_um2,31674.2
dfr,die_area_um2,32492.9
dfr,excepted_endpoints,1694
dfr,exceptions,18
dfr,hold_slack_ns,0.007033
dfr,max_delays_ns,3.5
dfr,period_ns,1
dfr,power_mw,94.3241
dfr,setup_slack_ns,0.061418
dfr,synth_cells,80556
dfr,timed_endpoints,96984
dfr,wire_length_um,656813
