# Power of every cell in one bench window

set results $::env(RESULTS)
file mkdir $results
puts "power-breakdown: $::env(CORNER) corner, activity $::env(SAIF)"

source checks/flat_design.tcl

# Read the functional constraints on the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Take the window's activity and stop below the least share of pins that it
# annotates. Pins that the timer's own propagation or a default covers count
# as not annotated.
read_saif -scope $::env(SAIF_SCOPE) $::env(SAIF)
with_output_to_variable annotation {report_activity_annotation}
set handle [open $results/activity.txt w]
puts $handle $annotation
close $handle
set pins 0
set annotated 0
foreach {line source count} [regexp -all -inline -line {^(\w+)\s+(\d+)$} $annotation] {
  incr pins $count
  if {$source eq "saif"} {
    set annotated $count
  }
}
set share [expr {$pins ? 100.0 * $annotated / $pins : 0.0}]
puts [format "power-breakdown: activity on %.1f%% of %d pins" $share $pins]
if {$share < $::env(LEAST_ANNOTATED_PCT)} {
  puts [format "power-breakdown: %s gives activity on %.1f%% of the pins, less than %s%%, FAIL" \
    $::env(SAIF) $share $::env(LEAST_ANNOTATED_PCT)]
  exit 1
}

# Report the power by group, then cell by cell for each level
report_power -digits 6 -format json > $results/groups.json
set levels [concat [list ""] $partition_names]
set handle [open $results/cells.json w]
puts $handle "\["
set first 1
foreach level $levels {
  set pattern [expr {$level eq "" ? "*" : "$level/*"}]
  set cells [get_cells -filter "is_hierarchical == 0" $pattern]
  with_output_to_variable text {report_power -instances $cells -digits 6 -format json}
  set body [string trim [string trim [string trim $text] {[]}]]
  if {$body eq ""} {
    continue
  }
  puts $handle [expr {$first ? $body : ",\n$body"}]
  set first 0
}
puts $handle "\]"
close $handle

# Follow a tree of buffers, inverters and clock gates from its source pins and
# list its cells. The walk does not cross a partition's pins, so each level is
# walked from its own source.
proc buffer_tree {sources gates} {
  set tree {}
  set front $sources
  while {[llength $front]} {
    set next {}
    foreach cell [get_fanout -from $front -only_cells -pin_levels 1 -trace_arcs all] {
      set name [get_full_name $cell]
      if {$name eq "" || [dict exists $tree $name] || [get_property $cell is_hierarchical]} {
        continue
      }
      if {![get_property $cell is_buffer] && ![get_property $cell is_inverter]
          && !($gates && [get_property $cell is_clock_gate])} {
        continue
      }
      dict set tree $name 1
      lappend next {*}[get_pins -of_objects $cell -filter "direction == output"]
    }
    set front $next
  }
  return [dict keys $tree]
}

# Follow a chain of buffers and inverters back from its end pins and list its cells
proc buffer_chain {ends} {
  set chain {}
  set front $ends
  while {[llength $front]} {
    set next {}
    foreach cell [get_fanin -to $front -only_cells -pin_levels 1 -trace_arcs all] {
      set name [get_full_name $cell]
      if {$name eq "" || [dict exists $chain $name] || [get_property $cell is_hierarchical]} {
        continue
      }
      if {![get_property $cell is_buffer] && ![get_property $cell is_inverter]} {
        continue
      }
      dict set chain $name 1
      lappend next {*}[get_pins -of_objects $cell -filter "direction == input"]
    }
    set front $next
  }
  return [dict keys $chain]
}

# Mark the cells of the clock trees, of the scan enable tree and of the
# buffer chains into the partitions' scan inputs
set clock_sources [get_ports {clk hclk}]
set scan_sources [get_ports scan_en]
set scan_inputs {}
foreach name $partition_names {
  lappend clock_sources [get_pins $name/clk]
  lappend scan_sources [get_pins $name/scan_en]
  lappend scan_inputs {*}[get_pins $name/scan_in*]
}
set marks {}
foreach mark {clock scan_enable scan_input} cells [list [buffer_tree $clock_sources 1] [buffer_tree $scan_sources 0] \
    [buffer_chain $scan_inputs]] {
  foreach name $cells {
    dict set marks $mark $name 1
  }
  puts "power-breakdown: [llength $cells] cells marked $mark"
}

# Write each cell's master, kind and marks
set handle [open $results/cells.tsv w]
foreach cell [get_cells -hierarchical -filter "is_hierarchical == 0" *] {
  set name [get_full_name $cell]
  set kind logic
  if {[get_property $cell is_macro] || [get_property $cell is_memory]} {
    set kind macro
  } elseif {[get_property $cell is_clock_gate]} {
    set kind clock_gate
  } elseif {[get_property $cell is_sequential]} {
    set kind register
  }
  set row [list $name [get_property $cell ref_name] $kind]
  foreach mark {clock scan_enable scan_input} {
    lappend row [dict exists $marks $mark $name]
  }
  puts $handle [join $row "\t"]
}
close $handle

# Write each register's clock with its period in ps, and its clock and
# output activity in toggles per second
set registers [all_registers -cells -edge_triggered]
set handle [open $results/registers.tsv w]
foreach register $registers {
  set clock none
  set period 0
  set clock_density 0
  set output_density 0
  foreach pin [get_pins -of_objects $register] {
    set density [lindex [get_property $pin activity] 0]
    if {[get_property $pin is_clock]} {
      set clock_density $density
      set clocks [get_property $pin clocks]
      if {[llength $clocks]} {
        set clock [get_full_name [lindex $clocks 0]]
        set period [expr {[get_property [lindex $clocks 0] period] * [sta::unit_scale time] * 1e12}]
      }
    } elseif {[get_property $pin direction] eq "output"} {
      set output_density [expr {max($output_density, $density)}]
    }
  }
  puts $handle [join [list [get_full_name $register] $clock [format %.3f $period] $clock_density $output_density] "\t"]
}
close $handle

# Estimate the power of the registers' clock pins: silence every other pin of
# every register at its own duty, so that only the clock edges draw, and
# report the registers again. The duty is kept because the clock pin's energy
# depends on the state of the data pin and the output.
set by_duty {}
foreach register $registers {
  foreach pin [get_pins -of_objects $register] {
    if {![get_property $pin is_clock]} {
      dict lappend by_duty [format %.2f [lindex [get_property $pin activity] 1]] $pin
    }
  }
}
dict for {duty pins} $by_duty {
  set_power_activity -pins $pins -density 0 -duty $duty
}
report_power -instances $registers -digits 6 -format json > $results/clock_pins.json
puts "power-breakdown: data pins of [llength $registers] registers silenced for the clock pin estimate"
