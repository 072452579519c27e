name,figure,value
reloc,bench_host_beats_per_cycle,0.8
reloc,bench_media_beats_per_cycle,2.0
reloc,bench_host_to_media_cycles,8.0
reloc,bench_copy_cycles_per_line,2.0
reloc,bench_owned_cycles_per_line,67.29
reloc,bench_tracker_entries,16.0
reloc,bench_bi_round_trip_cycles,1108.6
reloc,bench_cycles,43966.0
reloc,synth_cells,141126
reloc,die_area_um2,57654.7875
reloc,core_area_um2,55541.2707
reloc,cell_area_um2,31389.44238
reloc,wire_length_um,1859003.468
reloc,period_ns,0.909
reloc,setup_slack_ns,0.026803
reloc,hold_slack_ns,0.006415
reloc,timed_endpoints,180536
reloc,exceptions,12
reloc,excepted_endpoints,9944
reloc,max_delays_ns,10.909
reloc,owned_retire_ratio,0.9711708461122138
