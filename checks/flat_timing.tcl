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

# Write one path with the clock arrival at its launch and capture clock
# pins: the late launch and early capture for setup, the reverse for hold.
# A path that starts or ends at an SRAM model is marked.
proc write_path {handle check category label path} {
  set launch_edge [expr {$check eq "setup" ? "arrival_max_rise" : "arrival_min_rise"}]
  set capture_edge [expr {$check eq "setup" ? "arrival_min_rise" : "arrival_max_rise"}]
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set sram no
  set launch [list - -]
  foreach pin [list $start $end] {
    if {[llength [get_ports -quiet [get_full_name $pin]]]} {
      continue
    }
    set instance [get_cells -of_objects $pin]
    if {[string match fakeram* [get_property $instance ref_name]]} {
      set sram yes
    }
    if {$pin eq $start} {
      set launch_pin [get_pins -of_objects $instance -filter "is_clock == 1"]
      set launch [list [get_full_name $launch_pin] [format %.1f [get_property $launch_pin $launch_edge]]]
    }
  }
  set capture [list - -]
  set capture_pin [get_property $path endpoint_clock_pin]
  if {$capture_pin ne ""} {
    set capture [list [get_full_name $capture_pin] [format %.1f [get_property $capture_pin $capture_edge]]]
  }
  puts $handle [join [concat [list $check $category $label [format %.1f [get_property $path slack]] \
    [get_full_name $start] [get_full_name $end]] $launch $capture [list $sram]] "\t"]
}

# Write the worst paths of each check, the worst into and out of each
# partition from and to the top's registers, the worst of each write chain
# hop and the worst into and out of each kind of SRAM. A category without a
# path gets a row that says so.
set top_registers {}
foreach cell [all_registers -cells -edge_triggered] {
  if {[lsearch -exact $partition_names [lindex [split [get_full_name $cell] /] 0]] < 0} {
    lappend top_registers $cell
  }
}
set next_partition {}
foreach name $partition_names {
  foreach path [find_timing_paths -path_delay max -through [get_pins $name/chain_in*] -group_path_count 1] {
    if {[regexp {^([^/]+)/} [get_full_name [get_property $path startpoint]] -> head] && $head ne $name
        && [lsearch -exact $partition_names $head] >= 0} {
      dict set next_partition $head $name
    }
  }
}
set srams {}
foreach cell [get_cells -hierarchical -filter "ref_name =~ fakeram*"] {
  dict lappend srams [get_property $cell ref_name] $cell
}
set path_file [open $results/paths.tsv w]
foreach check {setup hold} delay {max min} {
  set worst [find_timing_paths -path_delay $delay -group_path_count 20 -sort_by_slack]
  set rank 0
  foreach path [lrange $worst 0 19] {
    write_path $path_file $check worst [incr rank] $path
  }
  set searches {}
  foreach name $partition_names {
    set inputs [get_pins $name/* -filter "direction == input"]
    set outputs [get_pins $name/* -filter "direction == output"]
    lappend searches into "$name in" [list -from $top_registers -through $inputs]
    lappend searches out "$name out" [list -through $outputs -to $top_registers]
    if {[dict exists $next_partition $name]} {
      set next [dict get $next_partition $name]
      lappend searches chain "$name to $next" [list -through [get_pins $name/chain_out*] -through [get_pins $next/chain_in*]]
    }
  }
  dict for {model cells} $srams {
    lappend searches sram "$model in" [list -to $cells] sram "$model out" [list -from $cells]
  }
  foreach {category label options} $searches {
    set found [find_timing_paths -path_delay $delay {*}$options -group_path_count 1 -sort_by_slack]
    if {![llength $found]} {
      puts $path_file [join [list $check $category $label none] "\t"]
      continue
    }
    write_path $path_file $check $category $label [lindex $found 0]
  }
}
close $path_file
puts "flat timing: paths written for [dict size $next_partition] chain hops"
