name,figure,value
reloc,bench_bi_round_trip_cycles,1108.3
reloc,bench_copy_cycles_per_line,2
reloc,bench_cycles,43999
reloc,bench_host_beats_per_cycle,0.8
reloc,bench_host_to_media_cycles,8
reloc,bench_media_beats_per_cycle,2
reloc,bench_owned_cycles_per_line,67.274
reloc,bench_tracker_entries,16
reloc,cell_area_um2,31030.6
reloc,core_area_um2,55541.3
reloc,die_area_um2,57654.8
reloc,excepted_endpoints,10006
reloc,exceptions,12
reloc,hold_slack_ns,0.005521
reloc,max_delays_ns,10.909
reloc,owned_retire_ratio,0.971203
reloc,period_ns,0.909
reloc,power_mw,100.705
reloc,setup_slack_ns,0.029342
reloc,synth_cells,142317
reloc,timed_endpoints,180856
reloc,wire_length_um,1.82607e+06
