name,figure,value
reloc,bench_bi_round_trip_cycles,1108.6
reloc,bench_copy_cycles_per_line,2
reloc,bench_cycles,43977
reloc,bench_host_beats_per_cycle,0.8
reloc,bench_host_to_media_cycles,8
reloc,bench_media_beats_per_cycle,2
reloc,bench_owned_cycles_per_line,67.29
reloc,bench_tracker_entries,16
reloc,cell_area_um2,31487.6
reloc,core_area_um2,55541.3
reloc,die_area_um2,57654.8
reloc,excepted_endpoints,9728
reloc,exceptions,12
reloc,hold_slack_ns,0.004647
reloc,max_delays_ns,10.909
reloc,owned_retire_ratio,0.971171
reloc,period_ns,0.909
reloc,power_mw,158.684
reloc,setup_slack_ns,0.017276
reloc,synth_cells,136098
reloc,timed_endpoints,178664
reloc,wire_length_um,1.90208e+06
