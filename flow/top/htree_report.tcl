# Top level clock tap figures

set ::clock_tree_built 1
source flow/top/open.tcl
source flow/top/clock_arrival.tcl
set block [ord::get_db_block]
set results $::env(RESULTS)
file mkdir $results

# Read the routed layout's parasitics where they are given, else estimate
# them from the placement as the clock tree stage does
if {[info exists ::env(SPEF)]} {
  puts "taps: parasitics from $::env(SPEF)"
  read_spef $::env(SPEF)
} else {
  puts "taps: parasitics estimated from the placement"
  estimate_parasitics -placement
}

# Read the partition's clock tree delay tables, rising edge, from the timing
# view of each corner
proc view_tables {libs} {
  global partition_master
  set cell_pattern [format {cell\s*\(\s*"?%s"?\s*\)} $partition_master]
  foreach lib $libs {
    set handle [open $lib]
    set text [read $handle]
    close $handle
    if {![regexp $cell_pattern $text]} {
      continue
    }
    set tables {}
    foreach kind {min max} {
      set pattern [format {%s_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)} $kind]
      if {![regexp $pattern $text -> template values]} {
        error "taps: $lib has no $kind clock tree path"
      }
      set template_pattern [format {lu_table_template\(%s\)\s*\{[^\}]*index_1\("([^"]+)"\)} $template]
      if {![regexp $template_pattern $text -> slews]} {
        error "taps: $lib has no template $template"
      }
      dict set tables $kind [list [split $slews ,] [split $values ,]]
    }
    puts "taps: clock tree delays of $partition_master from $lib"
    return $tables
  }
  error "taps: no timing view of $partition_master among $libs"
}

# Look a delay up by slew, linearly between the table's points
proc look_up {table slew} {
  lassign $table slews values
  for {set i 1} {$i < [llength $slews] - 1 && $slew > [lindex $slews $i]} {incr i} {}
  set low [lindex $slews [expr {$i - 1}]]
  set high [lindex $slews $i]
  set share [expr {($slew - $low) / ($high - $low)}]
  expr {[lindex $values [expr {$i - 1}]] + $share * ([lindex $values $i] - [lindex $values [expr {$i - 1}]])}
}

# Return the late rising slew at a pin at one corner
proc late_slew {pin corner} {
  with_output_to_variable text [list report_slews -scene $corner $pin]
  if {![regexp {\^ [-0-9.]+:([-0-9.]+)} $text -> slew]} {
    error "taps: no rising slew at [get_full_name $pin] at the $corner corner"
  }
  return $slew
}

# Find the partition clock pins, the centre tap and the root array clock pins
set partitions {}
set roots {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq $partition_master} {
    lappend partitions [$inst getName]
  } elseif {$master eq $root_master} {
    lappend roots [$inst getName]
  }
}
set partition_pins [lmap name [lsort $partitions] {get_pins $name/clk}]
set root_pins [lmap name [lsort $roots] {get_pins -of_objects [get_cells $name] -filter "is_clock == 1"}]
set centre_pin [get_pins clock_core_tap/Y]
if {[llength $partition_pins] != 4 || [llength $root_pins] != 4} {
  error "taps: [llength $partition_pins] partition clock pins and [llength $root_pins] root array clock pins, expected 4 each"
}

# Write the figures of both corners
set libraries [dict create slow $::env(MACRO_LIBS) fast $::env(FAST_MACRO_LIBS)]
set figures [open $results/figures.tsv w]
foreach corner {slow fast} {
  set tables [view_tables [dict get $libraries $corner]]

  # Write the taps and the partition's own delay behind each
  foreach pin $partition_pins {
    set name [get_full_name $pin]
    lassign [tap_arrival $pin $corner] early late
    puts $figures [join [list $corner tap $name [format %.3f $early] [format %.3f $late]] "\t"]
    set slew [late_slew $pin $corner]
    puts $figures [join [list $corner view $name [format %.3f [look_up [dict get $tables min] $slew]] \
      [format %.3f [look_up [dict get $tables max] $slew]]] "\t"]
    puts "taps: $name at [format %.1f $late] ps at the $corner corner, slew [format %.1f $slew] ps"
  }

  # Write the centre tap and the root array clock pins behind it
  lassign [tap_arrival $centre_pin $corner] early late
  puts $figures [join [list $corner centre [get_full_name $centre_pin] [format %.3f $early] [format %.3f $late]] "\t"]
  foreach pin $root_pins {
    lassign [tap_arrival $pin $corner] early late
    puts $figures [join [list $corner root [get_full_name $pin] [format %.3f $early] [format %.3f $late]] "\t"]
  }

  # Write the range of the late arrival over each clock's top flops
  foreach clock {clk hclk} {
    set arrivals {}
    foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
      set instance [get_cells -of_objects $pin]
      if {[get_property $instance is_macro] || [get_property $instance is_clock_gate]} {
        continue
      }
      lappend arrivals [lindex [tap_arrival $pin $corner $clock] 1]
    }
    set arrivals [lsort -real $arrivals]
    puts $figures [join [list $corner flops $clock [format %.3f [lindex $arrivals 0]] \
      [format %.3f [lindex $arrivals end]]] "\t"]
    puts $figures [join [list $corner count $clock [llength $arrivals] -] "\t"]
    puts "taps: [llength $arrivals] $clock flops at [format %.1f [lindex $arrivals 0]] to\
      [format %.1f [lindex $arrivals end]] ps at the $corner corner"
  }
}
close $figures
puts "taps: wrote $results/figures.tsv"
