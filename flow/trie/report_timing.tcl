# Trie partition timing report

set reports $::env(REPORTS)
file mkdir $reports

# Print the worst and total slack over the loaded corners
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1

# Print the worst setup and hold slack of each corner
foreach corner $corners {
  foreach {side check} {max setup min hold} {
    set path [lindex [find_timing_paths -path_delay $side -corner $corner] 0]
    if {$path ne ""} {
      puts [format "%s slack %s %.1f" $check $corner [sta::time_sta_ui [$path slack]]]
    }
  }
}

# Write the worst setup paths in full, and the endpoints
set slowest [lindex $corners 0]
set fastest [lindex $corners end]
report_checks -path_delay max -corner $slowest -group_path_count 20 -fields {slew capacitance fanout} -digits 1 > $reports/setup_paths.rpt
report_checks -path_delay max -corner $slowest -format end -group_path_count 200 -digits 1 > $reports/setup_ends.rpt
report_checks -path_delay min -corner $fastest -group_path_count 5 -digits 1 > $reports/hold_paths.rpt
report_checks -path_delay min -corner $fastest -format end -group_path_count 200 -digits 1 > $reports/hold_ends.rpt
