name,figure,value
alfonsino,bench_slice_cycles,717
alfonsino,bench_write_end_ns,81665
alfonsino,bench_write_start_ns,2205
alfonsino,cell_area_um2,3.06052e+06
alfonsino,core_area_um2,1.36653e+07
alfonsino,die_area_um2,1.95099e+07
alfonsino,excepted_endpoints,2306
alfonsino,exceptions,16
alfonsino,hold_slack_ns,0.067006
alfonsino,max_delays_ns,10
alfonsino,multicycles,5
alfonsino,period_ns,11.764
alfonsino,power_mw,90.3366
alfonsino,setup_slack_ns,0.074569
alfonsino,synth_cells,158258
alfonsino,timed_endpoints,139404
alfonsino,wire_length_um,1.31069e+07
