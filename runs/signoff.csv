name,figure,value
lpm_top,bench_idle_end_ns,108338
lpm_top,bench_idle_start_ns,106118
lpm_top,bench_longest_write_wait_cycles,64
lpm_top,bench_lookups_per_cycle,4
lpm_top,bench_workload_end_ns,110514
lpm_top,bench_workload_start_ns,108315
lpm_top,cell_area_um2,1341.96
lpm_top,core_area_um2,110882
lpm_top,die_area_um2,110882
lpm_top,excepted_endpoints,640
lpm_top,exceptions,15
lpm_top,hold_slack_ns,0.006953
lpm_top,max_delays_ns,0.74
lpm_top,period_ns,0.74
lpm_top,power_mw,370.85
lpm_top,setup_slack_ns,0.028155
lpm_top,synth_cells,5878
lpm_top,timed_endpoints,13083
lpm_top,wire_length_um,167877
lpm_top_eco1,bench_idle_end_ns,108338
lpm_top_eco1,bench_idle_start_ns,106118
lpm_top_eco1,bench_longest_write_wait_cycles,64
lpm_top_eco1,bench_lookups_per_cycle,4
lpm_top_eco1,bench_workload_end_ns,110514
lpm_top_eco1,bench_workload_start_ns,108315
lpm_top_eco1,cell_area_um2,1520.5
lpm_top_eco1,core_area_um2,110882
lpm_top_eco1,die_area_um2,110882
lpm_top_eco1,excepted_endpoints,640
lpm_top_eco1,exceptions,15
lpm_top_eco1,hold_slack_ns,0.003166
lpm_top_eco1,max_delays_ns,0.74
lpm_top_eco1,period_ns,0.74
lpm_top_eco1,power_mw,373.736
lpm_top_eco1,setup_slack_ns,0.056957
lpm_top_eco1,synth_cells,6044
lpm_top_eco1,timed_endpoints,13077
lpm_top_eco1,wire_length_um,166248
lpm_trie,bench_lookups_per_cycle,1
lpm_trie,bench_workload_end_ns,7881
lpm_trie,bench_workload_start_ns,5661
lpm_trie,cell_area_um2,1418.74
lpm_trie,core_area_um2,20096.6
lpm_trie,die_area_um2,20255.1
lpm_trie,excepted_endpoints,0
lpm_trie,exceptions,1
lpm_trie,hold_slack_ns,0.00802
lpm_trie,period_ns,0.74
lpm_trie,power_mw,80.6264
lpm_trie,setup_slack_ns,0.016113
lpm_trie,synth_cells,6592
lpm_trie,timed_endpoints,14546
lpm_trie,wire_length_um,126423
