name,figure,value
lpm_top,bench_idle_end_ns,114043
lpm_top,bench_idle_start_ns,111544
lpm_top,bench_longest_write_wait_cycles,71
lpm_top,bench_lookups_per_cycle,4
lpm_top,bench_workload_end_ns,116303
lpm_top,bench_workload_start_ns,113827
lpm_top,cell_area_um2,1506.76
lpm_top,core_area_um2,110882
lpm_top,die_area_um2,110882
lpm_top,excepted_endpoints,640
lpm_top,exceptions,15
lpm_top,hold_slack_ns,0.008108
lpm_top,max_delays_ns,0.833
lpm_top,period_ns,0.833
lpm_top,power_mw,354.368
lpm_top,setup_slack_ns,0.086347
lpm_top,synth_cells,6039
lpm_top,timed_endpoints,13077
lpm_top,wire_length_um,165853
lpm_trie,bench_lookups_per_cycle,1
lpm_trie,bench_workload_end_ns,8871.45
lpm_trie,bench_workload_start_ns,6372.45
lpm_trie,cell_area_um2,1383.45
lpm_trie,core_area_um2,20096.6
lpm_trie,die_area_um2,20255.1
lpm_trie,excepted_endpoints,0
lpm_trie,exceptions,1
lpm_trie,hold_slack_ns,0.008654
lpm_trie,period_ns,0.833
lpm_trie,power_mw,76.4876
lpm_trie,setup_slack_ns,0.04885
lpm_trie,synth_cells,6694
lpm_trie,timed_endpoints,14537
lpm_trie,wire_length_um,125170
