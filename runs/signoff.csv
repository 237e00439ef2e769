name,figure,value
alfonsino,bench_slice_cycles,717
alfonsino,bench_write_end_ns,6.14131e+06
alfonsino,bench_write_start_ns,5.90313e+06
alfonsino,cell_area_um2,3.22076e+06
alfonsino,core_area_um2,1.36653e+07
alfonsino,die_area_um2,1.95099e+07
alfonsino,excepted_endpoints,2306
alfonsino,exceptions,16
alfonsino,hold_slack_ns,0.082682
alfonsino,max_delays_ns,10
alfonsino,multicycles,5
alfonsino,period_ns,11.764
alfonsino,power_mw,101.914
alfonsino,setup_slack_ns,0.185739
alfonsino,synth_cells,168777
alfonsino,timed_endpoints,143043
alfonsino,wire_length_um,1.35526e+07
