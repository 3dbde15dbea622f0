# Hand-off view check

set design $::env(DESIGN)
set corner $::env(CORNER)
set library ${design}_$corner
puts "views: checking $::env(VIEW_LEF) and $::env(LIBERTY)"

# Read the abstract alone on the technology, and the timing model of one
# corner. With several corners loaded, a corner's missing arc would be taken
# from another.
read_lef $::env(TECH_LEF)
read_lef $::env(VIEW_LEF)
read_liberty $::env(LIBERTY)

# Check the abstract's cell and collect its signal pins
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
  error "views: $::env(VIEW_LEF) has no macro $design"
}
set pins {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] ni {POWER GROUND}} {
    dict set pins [$mterm getName] [string tolower [$mterm getIoType]]
  }
}
set supplies [expr {[llength [$master getMTerms]] - [dict size $pins]}]
puts [format "views: abstract %s, class %s, %.3f by %.3f um, %d signal and %d supply pins" $design \
  [$master getType] [expr {[$master getWidth] / 1000.0}] [expr {[$master getHeight] / 1000.0}] \
  [dict size $pins] $supplies]

# Check that the model has exactly the abstract's signal pins
set bits {}
foreach port [get_lib_pins -quiet $library/$design/*] {
  if {[$port is_bus]} {
    set members [$port member_iterator]
    while {[$members has_next]} {
      lappend bits [get_name [$members next]]
    }
    $members finish
  } elseif {![$port is_pwr_gnd]} {
    lappend bits [get_name $port]
  }
}
set bits [lsort -unique $bits]
set missing [lmap pin [dict keys $pins] {expr {$pin in $bits ? [continue] : $pin}}]
set extra [lmap bit $bits {expr {[dict exists $pins $bit] ? [continue] : $bit}}]
if {[llength $missing] || [llength $extra]} {
  error "views: $library/$design and the abstract differ: [llength $missing] abstract pins are not in the model\
    ([lrange $missing 0 3]) and [llength $extra] model pins are not in the abstract ([lrange $extra 0 3])"
}
puts "views: $library/$design has the abstract's [llength $bits] signal pins"

# Place the block once in a wrapper, each pin on a port of its own name
set buses {}
dict for {pin direction} $pins {
  if {[regexp {^(.+)\[(\d+)\]$} $pin -> bus index]} {
    dict lappend buses $bus $index
    dict set directions $bus $direction
  } else {
    dict set buses $pin {}
    dict set directions $pin $direction
  }
}
set wrapper [open $::env(WRAPPER) w]
puts $wrapper "module view_check ([join [dict keys $buses] {, }]);"
dict for {bus indices} $buses {
  set range ""
  if {[llength $indices]} {
    set range "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] "
  }
  puts $wrapper "  [dict get $directions $bus] $range$bus;"
}
puts $wrapper "  $design u_view ([join [lmap bus [dict keys $buses] {string cat . $bus ( $bus )}] {, }]);"
puts $wrapper "endmodule"
close $wrapper
read_verilog $::env(WRAPPER)
link_design view_check

# Time the wrapper with a propagated clock on every clock pin and no port
# delays, so that the model's own clock tree delay is counted
set clock_pins {}
foreach port [get_lib_pins -quiet $library/$design/*] {
  if {[get_property $port is_clock]} {
    lappend clock_pins [get_name $port]
  }
}
if {![llength $clock_pins]} {
  error "views: $library/$design has no clock pin"
}
foreach pin $clock_pins {
  create_clock -name $pin -period 1000 [get_ports $pin]
}
set_propagated_clock [all_clocks]
set data_inputs [lmap port [all_inputs] {expr {[get_name $port] in $clock_pins ? [continue] : $port}}]
set_input_delay 0 -clock [lindex $clock_pins 0] $data_inputs
set_output_delay 0 -clock [lindex $clock_pins 0] [all_outputs]

# Report the latest output of the block, which must come from a clock-to-output
# arc of the model
set path [lindex [find_timing_paths -path_delay max -to [all_outputs] -sort_by_slack] 0]
if {$path eq ""} {
  error "views: no path reaches an output of $design"
}
set pins [lreverse [[$path path] pins]]
set arc ""
foreach from [lrange $pins 0 end-1] to [lrange $pins 1 end] {
  foreach edge [get_timing_edges -from $from -to $to] {
    if {[$edge role] ne "wire"} {
      set arc [list [get_full_name $from] [get_full_name $to] [$edge role]]
    }
  }
}
lassign $arc from to role
if {$role ne "Reg Clk to Q"} {
  error "views: the latest output of $design comes through a '$role' arc, not from a clock"
}
set arrival [sta::time_sta_ui [$path data_arrival_time]]
report_checks -path_delay max -to [all_outputs] -format full -digits 1
puts [format "views: arc %s to %s (%s) at the %s corner, the output %.1f ps after the clock edge: PASS" \
  $from $to $role $corner $arrival]
