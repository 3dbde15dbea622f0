# Slack and clock figures for the power breakdown

# Time both levels flat as the flat timing check does
source checks/flat_timing.tcl

# Split a pin name into its level and the rest
proc level_of {name} {
  global partition_names
  if {[regexp {^([^/]+)/} $name -> head] && [lsearch -exact $partition_names $head] >= 0} {
    return $head
  }
  return top
}

# Turn a slack into ps, or into "none" for a pin that no path constrains
proc slack_text {slack} {
  if {$slack eq "" || [string is alpha $slack] || abs($slack) > 1e20} {
    return none
  }
  return [format %.2f $slack]
}

# Write the setup slack of every endpoint: the registers' and macros' data
# pins, the clock gates' enables and the outputs
set endpoints [concat [all_registers -data_pins] [all_outputs]]
foreach cell [get_cells -hierarchical -filter "is_clock_gate == 1" *] {
  lappend endpoints {*}[get_pins -of_objects $cell -filter "direction == input && is_clock == 0"]
}
set handle [open $results/endpoints.tsv w]
foreach pin $endpoints {
  set name [get_full_name $pin]
  puts $handle [join [list $name [level_of $name] [slack_text [get_property $pin slack_max]]] "\t"]
}
close $handle
puts "power-breakdown: setup slack of [llength $endpoints] endpoints written"

# Write the worst setup slack through each cell, over its pins other than the clock
set handle [open $results/cell_slack.tsv w]
set count 0
foreach cell [get_cells -hierarchical -filter "is_hierarchical == 0" *] {
  set worst ""
  foreach pin [get_pins -of_objects $cell -filter "is_clock == 0"] {
    set slack [slack_text [get_property $pin slack_max]]
    if {$slack ne "none" && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    continue
  }
  puts $handle "[get_full_name $cell]\t$worst"
  incr count
}
close $handle
puts "power-breakdown: worst setup slack of $count cells written"

# Middle of the early and late clock arrival at a pin
proc middle_arrival {pin} {
  expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}
}

# Write, for each partition copy, the clock arrival of its registers and of
# each SRAM's clock pin against the registers' mean, which is the SRAM's lead
set handle [open $results/partition_clock.tsv w]
foreach name $partition_names {
  set arrivals {}
  set srams {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set pin_name [get_full_name $pin]
    if {![string match "$name/*" $pin_name]} {
      continue
    }
    set instance [get_property $pin instance]
    if {[get_property $instance is_macro] || [get_property $instance is_memory]} {
      lappend srams [list [get_full_name $instance] [middle_arrival $pin]]
    } else {
      lappend arrivals [middle_arrival $pin]
    }
  }
  set arrivals [lsort -real $arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  puts $handle [join [list registers $name [llength $arrivals] [format %.2f [lindex $arrivals 0]] \
    [format %.2f [lindex $arrivals end]] [format %.2f $mean]] "\t"]
  foreach sram $srams {
    lassign $sram sram_name arrival
    puts $handle [join [list sram $sram_name [format %.2f $arrival] [format %.2f [expr {$mean - $arrival}]]] "\t"]
  }
}
close $handle
puts "power-breakdown: partition clock arrivals written for [llength $partition_names] copies"

# Write the root arrays' clock arrival against the mean arrival at the top's
# own registers of the lookup clock, which is the arrays' lead. The AHB
# slave's registers run on hclk and are left out of the mean.
set arrivals {}
set arrays {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {[level_of [get_full_name $pin]] ne "top"} {
    continue
  }
  set clocks {}
  foreach clock [get_property $pin clocks] {
    lappend clocks [get_full_name $clock]
  }
  if {[lsearch -exact $clocks clk] < 0} {
    continue
  }
  set instance [get_property $pin instance]
  if {[get_property $instance is_macro] || [get_property $instance is_memory]} {
    lappend arrays [list [get_full_name $instance] [middle_arrival $pin]]
  } else {
    lappend arrivals [middle_arrival $pin]
  }
}
set arrivals [lsort -real $arrivals]
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set handle [open $results/root_clock.tsv w]
puts $handle [join [list registers top [llength $arrivals] [format %.2f [lindex $arrivals 0]] \
  [format %.2f [lindex $arrivals end]] [format %.2f $mean]] "\t"]
foreach array $arrays {
  lassign $array array_name arrival
  puts $handle [join [list sram $array_name [format %.2f $arrival] [format %.2f [expr {$mean - $arrival}]]] "\t"]
}
close $handle
puts "power-breakdown: root array clock arrivals written for [llength $arrays] arrays"
