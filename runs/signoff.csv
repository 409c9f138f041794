name,figure,value
tlb_slice,bench_cycles,3851
tlb_slice,bench_hit_pair_latency_max,5
tlb_slice,bench_pairs_per_cycle,4
tlb_slice,cell_area_um2,5404.73
tlb_slice,core_area_um2,13345.5
tlb_slice,die_area_um2,13858.5
tlb_slice,excepted_endpoints,0
tlb_slice,exceptions,1
tlb_slice,hold_slack_ns,0.00073
tlb_slice,period_ns,0.8888
tlb_slice,power_mw,29.4227
tlb_slice,setup_slack_ns,0.006091
tlb_slice,synth_cells,30543
tlb_slice,timed_endpoints,24836
tlb_slice,wire_length_um,271649
