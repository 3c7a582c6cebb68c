name,figure,value
ime,bench_bist_cycles,20484
ime,bench_cycles,16941
ime,bench_miss_pad_blocks_per_cycle,0.2
ime,bench_read_hit_bytes_per_cycle,16
ime,bench_read_hit_latency_cycles,3
ime,bench_write_hit_bytes_per_cycle,16
ime,bench_write_hit_latency_behind_miss_cycles,7
ime,bench_write_hit_latency_cycles,6
ime,cell_area_um2,11573.9
ime,core_area_um2,93765
ime,die_area_um2,95119.8
ime,excepted_endpoints,540
ime,exceptions,10
ime,hold_slack_ns,0.007888
ime,max_delays_ns,0.694
ime,period_ns,0.694
ime,power_mw,77.5626
ime,setup_slack_ns,0.016999
ime,synth_cells,80033
ime,timed_endpoints,94014
ime,wire_length_um,1.30079e+06
