name,figure,value
ime,bench_bist_cycles,20484
ime,bench_cycles,16906
ime,bench_miss_pad_blocks_per_cycle,0.201
ime,bench_miss_pad_blocks_per_cycle_after_write_hold,0.202
ime,bench_miss_pad_blocks_per_cycle_during_write_hold,0.2
ime,bench_read_hit_bytes_per_cycle,16
ime,bench_read_hit_latency_cycles,3
ime,bench_write_hit_bytes_per_cycle,16
ime,bench_write_hit_latency_behind_miss_cycles,6
ime,bench_write_hit_latency_cycles,6
ime,cell_area_um2,11438.2
ime,core_area_um2,93765
ime,die_area_um2,95119.8
ime,excepted_endpoints,588
ime,exceptions,10
ime,hold_slack_ns,0.007441
ime,max_delays_ns,0.694
ime,period_ns,0.694
ime,power_mw,77.3795
ime,setup_slack_ns,0.02758
ime,synth_cells,79568
ime,timed_endpoints,94679
ime,wire_length_um,1.27897e+06
ime5,bench_bist_cycles,20484
ime5,bench_cycles,11684
ime5,bench_miss_pad_blocks_per_cycle,0.498
ime5,bench_miss_pad_blocks_per_cycle_after_write_hold,0.498
ime5,bench_miss_pad_blocks_per_cycle_during_write_hold,0.507
ime5,bench_read_hit_bytes_per_cycle,16
ime5,bench_read_hit_latency_cycles,3
ime5,bench_write_hit_bytes_per_cycle,16
ime5,bench_write_hit_latency_behind_miss_cycles,6
ime5,bench_write_hit_latency_cycles,6
ime5,cell_area_um2,14490.9
ime5,core_area_um2,97859.1
ime5,die_area_um2,99243
ime5,excepted_endpoints,588
ime5,exceptions,10
ime5,hold_slack_ns,0.006433
ime5,max_delays_ns,0.694
ime5,period_ns,0.694
ime5,power_mw,76.6628
ime5,setup_slack_ns,0.02001
ime5,synth_cells,104556
ime5,timed_endpoints,102728
ime5,wire_length_um,1.54325e+06
ime_eco,bench_bist_cycles,20484
ime_eco,bench_cycles,17214
ime_eco,bench_miss_pad_blocks_per_cycle,0.201
ime_eco,bench_miss_pad_blocks_per_cycle_after_write_hold,0.202
ime_eco,bench_miss_pad_blocks_per_cycle_during_write_hold,0.2
ime_eco,bench_read_hit_bytes_per_cycle,16
ime_eco,bench_read_hit_latency_cycles,3
ime_eco,bench_write_hit_bytes_per_cycle,16
ime_eco,bench_write_hit_latency_behind_miss_cycles,6
ime_eco,bench_write_hit_latency_cycles,6
ime_eco,cell_area_um2,11685
ime_eco,core_area_um2,93765
ime_eco,die_area_um2,95119.8
ime_eco,excepted_endpoints,588
ime_eco,exceptions,11
ime_eco,hold_slack_ns,0.008118
ime_eco,max_delays_ns,0.694
ime_eco,period_ns,0.694
ime_eco,power_mw,79.244
ime_eco,setup_slack_ns,0.022958
ime_eco,synth_cells,79813
ime_eco,timed_endpoints,94670
ime_eco,wire_length_um,1.29155e+06
