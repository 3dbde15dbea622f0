# Register groups and SRAM pins in flat timing

source checks/flat_timing.tcl

# Split a name into its level and the name within that level
proc split_level {name} {
  global partition_names
  if {[regexp {^([^/]+)/(.*)$} $name -> head rest] && [lsearch -exact $partition_names $head] >= 0} {
    return [list $head $rest]
  }
  return [list top $name]
}

# Middle of the early and late arrival of a rising clock at a pin
proc middle_arrival {pin} {
  expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}
}

# Collect the SRAMs with their data and clock pins
set srams [get_cells -hierarchical -filter "ref_name =~ fakeram*"]
set sram_inputs {}
set handle [open $results/sram_clock.tsv w]
foreach sram $srams {
  set name [get_full_name $sram]
  set clock_pin [get_pins -of_objects $sram -filter "is_clock == 1"]
  if {[llength $clock_pin] != 1} {
    puts "gate timing: $name has [llength $clock_pin] clock pins"
    exit 1
  }
  lassign [split_level $name] level local
  puts $handle [join [list $level $local [get_property $sram ref_name] [format %.2f [middle_arrival $clock_pin]]] "\t"]
  lappend sram_inputs {*}[get_pins -of_objects $sram -filter "direction == input && is_clock == 0"]
}
close $handle
puts "gate timing: [llength $srams] SRAMs, [llength $sram_inputs] data and control inputs"

# Group the registers by their name in the RTL, without bit and cell suffix,
# over every partition copy
set groups {}
foreach cell [all_registers -cells -edge_triggered] {
  if {[get_property $cell is_macro] || [get_property $cell is_memory] || [get_property $cell is_clock_gate]} {
    continue
  }
  lassign [split_level [get_full_name $cell]] level local
  regsub {\$.*$} $local {} group
  regsub {\[[0-9]+\]$} $group {} group
  set key [list [expr {$level eq "top" ? "top" : "partition"}] $group]
  dict lappend groups $key $cell
}
puts "gate timing: [dict size $groups] register groups"

# Write the worst hold path from each group into any SRAM input. A group
# that reaches no SRAM gets a row without a path.
set handle [open $results/sram_hold.tsv w]
set reaching 0
dict for {key cells} $groups {
  lassign $key level group
  set found [find_timing_paths -path_delay min -from $cells -to $sram_inputs -group_path_count 1 -sort_by_slack]
  if {![llength $found]} {
    puts $handle [join [list $level $group [llength $cells] none] "\t"]
    continue
  }
  set path [lindex $found 0]
  set end [get_full_name [get_property $path endpoint]]
  puts $handle [join [list $level $group [llength $cells] [format %.2f [get_property $path slack]] \
    [get_full_name [get_property $path startpoint]] $end] "\t"]
  incr reaching
}
close $handle
puts "gate timing: $reaching groups reach an SRAM, hold written"

# Write the worst setup path of each SRAM kind and pin bus, into the inputs
# and out of the outputs
set buses {}
foreach sram $srams {
  set kind [get_property $sram ref_name]
  foreach pin [get_pins -of_objects $sram -filter "is_clock == 0"] {
    regsub {\[[0-9]+\]$} [get_property $pin lib_pin_name] {} bus
    dict lappend buses [list $kind [get_property $pin direction] $bus] $pin
  }
}
set handle [open $results/sram_setup.tsv w]
dict for {key pins} $buses {
  lassign $key kind direction bus
  if {$direction eq "input"} {
    set found [find_timing_paths -path_delay max -to $pins -group_path_count 1 -sort_by_slack]
  } else {
    set found [find_timing_paths -path_delay max -through $pins -group_path_count 1 -sort_by_slack]
  }
  if {![llength $found]} {
    puts $handle [join [list $kind $direction $bus [llength $pins] none] "\t"]
    continue
  }
  set path [lindex $found 0]
  puts $handle [join [list $kind $direction $bus [llength $pins] [format %.2f [get_property $path slack]] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]] "\t"]
}
close $handle
puts "gate timing: setup written for [dict size $buses] SRAM pin buses"
