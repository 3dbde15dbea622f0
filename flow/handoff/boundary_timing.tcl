# Partition boundary timing

set kind $::env(KIND)
set mode $::env(MODE)
set corner $::env(CORNER)
puts "boundary: $kind timing of the partition ports, $mode mode, $corner corner"

# Read the top with its partition copies as netlists, or as timing views
if {$kind eq "flat"} {
  source checks/flat_design.tcl
} else {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
  foreach lib [concat $::env(CELL_LIBS) $::env(MACRO_LIBS)] {
    read_liberty $lib
  }
  read_verilog $::env(TOP_NETLIST)
  link_design $::env(TOP)
  read_spef $::env(TOP_SPEF)
}

# Read the top's hand-off constraints of this mode, in which every port
# budget counts from a named top register. The project's own constraints
# would pick the register at the mean clock arrival, which differs once the
# partition's registers are hidden in a view.
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Give the partition's SRAM models in the flat design the derates that its
# own constraints set, as the flat timing check does
if {$kind eq "flat"} {
  foreach line [split [read [open $::env(PARTITION_SDC)]] "\n"] {
    if {[regexp {^\s*set_timing_derate\s.*get_lib_cells} $line]} {
      eval $line
    }
  }
}

# Find the partition copies
set partitions {}
foreach cell [get_cells *] {
  if {[string match "$::env(PARTITION)*" [get_property $cell ref_name]]} {
    lappend partitions $cell
  }
}
if {[llength $partitions] != $::env(PARTITION_COUNT)} {
  error "boundary: [llength $partitions] copies of $::env(PARTITION), expected $::env(PARTITION_COUNT)"
}

# Write the clock arrival at each copy's clock pin, and the worst setup and
# hold slack through each of its other pins
proc figure {value} {
  if {$value eq "" || abs($value) > 1e20} {
    return none
  }
  return [format %.3f $value]
}
set table [open $::env(OUT) w]
puts $table [join {instance pin direction late early setup hold} "\t"]
set pins 0
foreach partition $partitions {
  set name [get_full_name $partition]
  set clock [get_pins $name/$::env(CLOCK_PIN)]
  puts $table [join [list $name $::env(CLOCK_PIN) clock [figure [get_property $clock arrival_max_rise]] \
    [figure [get_property $clock arrival_min_rise]] - -] "\t"]
  foreach pin [get_pins $name/*] {
    set port [string range [get_full_name $pin] [string length $name/] end]
    set direction [get_property $pin direction]
    if {$port eq $::env(CLOCK_PIN) || $direction ni {input output}} {
      continue
    }
    puts $table [join [list $name $port $direction - - [figure [get_property $pin slack_max]] \
      [figure [get_property $pin slack_min]]] "\t"]
    incr pins
  }
}
close $table
puts "boundary: $pins pins of [llength $partitions] copies written to $::env(OUT)"
