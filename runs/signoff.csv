name,figure,value
hsb,bench_crowded_llrs_per_cycle,22.61
hsb,bench_fill_hit_llrs_per_cycle,32
hsb,bench_hit_latency_cycles,6
hsb,bench_hit_llrs_per_cycle,32
hsb,cell_area_um2,10913.1
hsb,core_area_um2,55316.9
hsb,die_area_um2,56346.3
hsb,excepted_endpoints,688
hsb,exceptions,38
hsb,hold_slack_ns,0.001702
hsb,max_delays_ns,4.04751
hsb,period_ns,0.941177
hsb,power_mw,66.8846
hsb,setup_slack_ns,0.010696
hsb,synth_cells,67246
hsb,timed_endpoints,75525
hsb,wire_length_um,862172
