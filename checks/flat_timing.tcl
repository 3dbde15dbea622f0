# Flat timing of the top and its partitions

set mode $::env(MODE)
set corner $::env(CORNER)
set results $::env(RESULTS)
file mkdir $results
puts "flat timing: mode $mode, corner $corner"

source checks/flat_design.tcl

# Read the top's constraints of this mode on the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Give the partition's SRAM models the derates that its own constraints set,
# since the top's constraints name only the root arrays
set derates 0
foreach line [split [read [open $::env(PARTITION_SDC)]] "\n"] {
  if {[regexp {^\s*set_timing_derate\s.*get_lib_cells} $line]} {
    eval $line
    incr derates
  }
}
puts "flat timing: $derates derates taken from $::env(PARTITION_SDC)"

# Fail on a loaded net that has no parasitics. Unused SRAM outputs drive
# nothing and have none.
report_parasitic_annotation -report_unannotated > $results/unannotated.txt
set loaded 0
foreach line [split [read [open $results/unannotated.txt]] "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    incr loaded
    puts "flat timing: unannotated driver $name is not found"
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net ne "" && ([llength [get_pins -quiet -of_objects $net]] > 1
      || [llength [get_ports -quiet -of_objects $net]] > 0)} {
    incr loaded
    puts "flat timing: loaded net without parasitics at $name"
  }
}

# Report the worst paths
report_checks -path_delay max -group_path_count 3 -digits 1 > $results/setup_paths.rpt
report_checks -path_delay min -group_path_count 3 -digits 1 > $results/hold_paths.rpt
set setup [worst_slack -max]
set hold [worst_slack -min]

# Write the latency of every flop's clock pin, with its level. SRAM macros
# and clock gates are no sinks of the tree.
set latency [open $results/latency.tsv w]
set registers 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  set instance [get_property $pin instance]
  if {![get_property $instance is_sequential] || [get_property $instance is_clock_gate]
      || [get_property $instance is_macro] || [get_property $instance is_memory]} {
    continue
  }
  set name [get_full_name $pin]
  set level top
  if {[regexp {^([^/]+)/} $name -> head] && [lsearch -exact $partition_names $head] >= 0} {
    set level $head
  }
  foreach clock [get_property $pin clocks] {
    puts $latency [join [list $name $level [get_full_name $clock] \
      [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]] "\t"]
  }
  incr registers
}
close $latency

# Write the arrival at each partition's clock pin
set taps [open $results/taps.tsv w]
foreach name $partition_names {
  set pin [get_pins $name/clk]
  puts $taps [join [list [get_full_name $pin] [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]] "\t"]
}
close $taps

# Write the figures
set summary [open $results/summary.txt w]
puts $summary "mode $mode"
puts $summary "corner $corner"
puts $summary "instances [llength [get_cells -hierarchical *]]"
puts $summary "registers $registers"
puts $summary "unannotated_loaded_nets $loaded"
puts $summary "setup_slack_ps [format %.1f $setup]"
puts $summary "hold_slack_ps [format %.1f $hold]"
close $summary
puts "flat timing: $mode $corner setup [format %.1f $setup] ps, hold [format %.1f $hold] ps, $registers registers"
