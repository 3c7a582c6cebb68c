name,figure,value
ime,bench_bist_cycles,20484
ime,bench_cycles,17214
ime,bench_miss_pad_blocks_per_cycle,0.201
ime,bench_miss_pad_blocks_per_cycle_after_stall,0.201
ime,bench_read_hit_bytes_per_cycle,16
ime,bench_read_hit_latency_cycles,3
ime,bench_write_hit_bytes_per_cycle,16
ime,bench_write_hit_latency_behind_miss_cycles,6
ime,bench_write_hit_latency_cycles,6
ime,cell_area_um2,11685
ime,core_area_um2,93765
ime,die_area_um2,95119.8
ime,excepted_endpoints,588
ime,exceptions,11
ime,hold_slack_ns,0.008118
ime,max_delays_ns,0.694
ime,period_ns,0.694
ime,power_mw,79.244
ime,setup_slack_ns,0.022958
ime,synth_cells,79724
ime,timed_endpoints,94670
ime,wire_length_um,1.29155e+06
