# Top level clock trees

source flow/top/open.tcl
source flow/top/clock_arrival.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the output of a cell
proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "cts: [$inst getName] has no output"
}

# Find the centre tap's net, each stream gate's net and the hclk port's net
set core_net [[output_of [$block findInst clock_core_tap]] getNet]
set stream_nets {}
set tap_nets {}
set enable_nets {}
set enable_gates {}
foreach inst [$block getInsts] {
  if {[regexp "^$stream_gate\\." [$inst getName] -> stream]} {
    dict set stream_nets $stream [[output_of $inst] getNet]
  } elseif {[regexp "^$tap_gate\\." [$inst getName] -> stream]} {
    dict set tap_nets $stream [[output_of $inst] getNet]
  } elseif {[string match $clock_gate_cells [[$inst getMaster] getName]]} {
    lappend enable_nets [[output_of $inst] getNet]
    dict set enable_gates [$inst getName] 1
  }
}
puts "cts: [llength $enable_nets] register enable gates"

set bus_net [[$block findBTerm hclk] getNet]

# Build the trees below each stream gate, each register enable gate and from
# hclk first, then the tree
# below the centre tap, which then balances the free registers against those
# behind the gates
set_wire_rc -clock -layer $tree_wire_layer
set nets [list [$bus_net getName]]
dict for {stream net} $stream_nets {
  lappend nets [$net getName]
}
foreach net $enable_nets {
  lappend nets [$net getName]
}
puts "cts: trees on $nets"
clock_tree_synthesis -clk_nets $nets -buf_list $tree_buffers -root_buf $tree_root_buffer -max_skew $tree_max_skew
puts "cts: tree on [$core_net getName]"
clock_tree_synthesis -clk_nets [list [$core_net getName]] -buf_list $tree_buffers -root_buf $tree_root_buffer \
  -max_skew $tree_max_skew

# Put the trees' buffers on LVT. The builder takes SLVT twins of the listed
# buffers, and larger ones, and as SLVT they drew 5.8 of the top's 14.4 uW of
# leakage at TT and 0.3 mW more at full load. The centre tap is balanced
# against the partitions after this, on the slower tree.
set swapped 0
foreach inst [$block getInsts] {
  if {[string match clkbuf* [$inst getName]]
      && [regsub {_(SL|L|R)$} [[$inst getMaster] getName] "_$tree_buffer_flavour" twin]
      && $twin ne [[$inst getMaster] getName]} {
    replace_cell [$inst getName] $twin
    incr swapped
  }
}
puts "cts: $swapped tree buffers put on their $tree_buffer_flavour twins"

# Time with the built tree and the port budgets that follow it
set ::clock_tree_built 1
source flow/top/constraints.tcl
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer $tree_wire_layer
estimate_parasitics -placement

# Read the partition's clock latency, by the input slew, from its slow timing
# view. An estimate stands in while the partition has no timing view.
set latency_table {}
set cell_pattern [format {cell\s*\(\s*"?%s"?\s*\)} $partition_master]
set path_pattern {max_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)}
foreach lib $::env(MACRO_LIBS) {
  set handle [open $lib]
  set text [read $handle]
  close $handle
  if {![regexp $cell_pattern $text] || ![regexp $path_pattern $text -> template values]} {
    continue
  }
  set template_pattern [format {lu_table_template\(%s\)\s*\{[^\}]*index_1\("([^"]+)"\)} $template]
  if {[regexp $template_pattern $text -> slews]} {
    set latency_table [list [split $slews ,] [split $values ,]]
  }
}

proc partition_latency {pin} {
  global latency_table partition_latency_estimate
  if {![llength $latency_table]} {
    return $partition_latency_estimate
  }
  lassign $latency_table slews values
  set slew [get_property $pin slew_max]
  for {set i 1} {$i < [llength $slews] - 1 && $slew > [lindex $slews $i]} {incr i} {}
  set low [lindex $slews [expr {$i - 1}]]
  set high [lindex $slews $i]
  set share [expr {($slew - $low) / ($high - $low)}]
  expr {[lindex $values [expr {$i - 1}]] + $share * ([lindex $values $i] - [lindex $values [expr {$i - 1}]])}
}
if {![llength $latency_table]} {
  puts "cts: no timing view of $partition_master, its clock latency taken as $partition_latency_estimate ps"
}

# Find the top registers that talk to each partition: those that drive its
# inputs and those that take its outputs
set register_names {}
foreach cell [all_registers -cells -edge_triggered] {
  dict set register_names [get_full_name $cell] 1
}

proc registers_at {pins} {
  global register_names
  set found {}
  foreach pin $pins {
    set cell [get_cells -of_objects $pin]
    if {[llength $cell] && [dict exists $register_names [get_full_name $cell]] && ![get_property $cell is_macro]} {
      set clock [get_pins -of_objects $cell -filter "is_clock == 1"]
      if {[llength $clock] != 1} {
        error "cts: register [get_full_name $cell] has [llength $clock] clock pins"
      }
      dict set found [get_full_name $clock] $clock
    }
  }
  return $found
}

set groups {}
set launchers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $partition_master} {
    continue
  }
  regexp $partition_stream [$inst getName] -> stream
  set name [$inst getName]
  set tap_net [get_nets [[dict get $tap_nets $stream] getName]]
  set inputs {}
  foreach pin [get_pins $name/* -filter "direction == input"] {
    if {[get_full_name [get_nets -of_objects $pin]] ne [get_full_name $tap_net]} {
      lappend inputs $pin
    }
  }
  set outputs [get_pins $name/* -filter "direction == output"]
  set launching [registers_at [get_fanin -to $inputs -startpoints_only -flat]]
  set talking [dict merge $launching [registers_at [get_fanout -from $outputs -endpoints_only -flat]]]
  dict set groups $stream $talking
  dict set launchers $stream $launching
  puts "cts: [dict size $talking] top registers talk to $name"
}

# Give the registers that talk to each partition the latency of the
# partition's own registers. The centre tap is delayed first, by a chain of
# buffers in the centre gap, until the top's registers arrive with the
# partitions' on average. Then each stream's registers get buffers of their
# own ahead of their clock pins on each leaf net, since the tree builder
# ignores latencies set on pins.
proc late_arrival {pin} {
  lindex [tap_arrival $pin slow] 1
}

proc group_mean {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [late_arrival $pin]}]
  }
  expr {$sum / [llength $pins]}
}

# Take out a stage of buffers, joining their loads to their inputs again
proc take_out {buffers} {
  foreach buffer $buffers {
    set input [[$buffer findITerm A] getNet]
    set output [[$buffer findITerm Y] getNet]
    foreach iterm [$output getITerms] {
      if {[$iterm getInst] ne $buffer} {
        $iterm disconnect
        $iterm connect $input
      }
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
  }
}

estimate_parasitics -placement
set targets {}
set all_pins {}
dict for {stream registers} $groups {
  set tap [get_pins -of_objects [get_nets [[dict get $tap_nets $stream] getName]] -filter "direction == input"]
  set latency [partition_latency $tap]
  dict set targets $stream [expr {[late_arrival $tap] + $latency}]
  puts "cts: the registers behind [get_full_name $tap] at [format %.1f [dict get $targets $stream]] ps,\
    [format %.1f $latency] ps of it inside the partition"
  lappend all_pins {*}[dict values $registers]
}
set target [expr {[tcl::mathop::+ {*}[dict values $targets]] / [dict size $targets]}]
set core_tap [$block findInst clock_core_tap]
lassign [$core_tap getLocation] core_x core_y
set mean [group_mean $all_pins]
puts "cts: the top's registers that talk to the partitions at [format %.1f $mean] ps, the partitions' at [format %.1f $target] ps"
set delays 0
set driver $core_tap
set chain {}
while {$mean < $target - $balance_tolerance} {
  if {$delays >= $balance_stages_max} {
    error "cts: the top's registers stay [format %.1f [expr {$target - $mean}]] ps early"
  }
  set loads {}
  foreach iterm [[[$driver findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [sta::db_to_sta_pin $iterm]
    }
  }
  set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell $htree_buffer -load_pins $loads \
    -location [list [expr {$core_x / double($dbu)}] [expr {$core_y / double($dbu)}]] \
    -buffer_name clock_core_delay_ -net_name clock_core_delay_]]
  set previous_driver $driver
  set driver $buffer
  incr delays
  estimate_parasitics -placement
  set previous $mean
  set mean [group_mean $all_pins]
  puts "cts: centre tap delayed by $delays buffers, the top's registers at [format %.1f $mean] ps"
  if {abs($mean - $target) >= abs($previous - $target)} {
    take_out [list $buffer]
    set driver $previous_driver
    incr delays -1
    estimate_parasitics -placement
    set mean [group_mean $all_pins]
    puts "cts: the last delay buffer taken out, the top's registers at [format %.1f $mean] ps"
    break
  }
  lappend chain $buffer
}
foreach buffer $chain {
  if {[$block findInst [$buffer getName]] ne "NULL"} {
    set_dont_touch [$buffer getName]
  }
}

set added 0
dict for {stream registers} $groups {
  set target [dict get $targets $stream]
  set pins [dict values $registers]
  set mean [group_mean $pins]
  puts "cts: stream $stream registers at [format %.1f $mean] ps, partition registers at [format %.1f $target] ps"
  for {set stage 1} {$mean < $target - $balance_tolerance} {incr stage} {
    if {$stage > $balance_stages_max} {
      error "cts: the registers of stream $stream stay [format %.1f [expr {$target - $mean}]] ps early"
    }

    # Put one buffer ahead of the group's pins on each net
    set by_net {}
    foreach pin $pins {
      dict lappend by_net [get_full_name [get_nets -of_objects $pin]] $pin
    }
    set inserted {}
    dict for {net loads} $by_net {
      set x 0.0
      set y 0.0
      foreach pin $loads {
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] found pin_x pin_y
        set x [expr {$x + $pin_x / double($dbu) / [llength $loads]}]
        set y [expr {$y + $pin_y / double($dbu) / [llength $loads]}]
      }
      lappend inserted [sta::sta_to_db_inst [insert_buffer -buffer_cell $balance_buffer -load_pins $loads \
        -location [list $x $y] -buffer_name clock_balance_${stream}_ -net_name clock_balance_${stream}_]]
    }
    estimate_parasitics -placement
    set previous $mean
    set mean [group_mean $pins]
    puts "cts: stream $stream registers at [format %.1f $mean] ps after $stage stages"

    # Take the stage out again where it overshoots by more than it gained
    if {abs($mean - $target) < abs($previous - $target)} {
      incr added [llength $inserted]
      continue
    }
    take_out $inserted
    estimate_parasitics -placement
    set mean [group_mean $pins]
    puts "cts: stream $stream stage $stage taken out, registers at [format %.1f $mean] ps"
    break
  }
}
puts "cts: $delays buffers delay the centre tap, and $added more balance the registers that talk to the partitions"

# Then the registers that launch into a partition, group by group. The input
# budgets of a partition count from its registers' arrival, so the top's
# launching registers should not arrive ahead of it, and the stream balance
# above judges only the mean of all that talk to a stream. The tree builder
# does not balance a branch behind an enable gate against the free ones: a
# gated group is delayed by buffers ahead of its gate's clock pin, which moves
# the whole branch, aiming launch_aim above the partition's registers. A free
# leaf net's launching registers that stand more than launch_early_max ahead
# get a buffer of their own ahead of their pins. A stage that puts its group
# more than launch_late_max behind the partition's registers is taken out.
proc clock_gate_of {pin} {
  global clock_gate_cells enable_gates
  set net [[sta::sta_to_db_pin $pin] getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match $clock_gate_cells $master]} {
      if {[dict exists $enable_gates [$driver getName]]} {
        return $driver
      }
      return ""
    }
    if {![regexp {^(BUF|INV|CKINV|HB)} $master]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

proc centre_of {inst} {
  global dbu
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

set gated {}
set free {}
dict for {stream registers} $launchers {
  foreach pin [dict values $registers] {
    set gate [clock_gate_of $pin]
    if {$gate ne ""} {
      dict lappend gated [list [$gate getName] $stream] $pin
    } else {
      dict lappend free [list [get_full_name [get_nets -of_objects $pin]] $stream] $pin
    }
  }
}
set gate_delays 0
dict for {key pins} $gated {
  lassign $key gate_name stream
  set target [dict get $targets $stream]
  set gate [$block findInst $gate_name]
  set mean [group_mean $pins]
  puts "cts: [llength $pins] registers behind $gate_name launch into stream $stream at [format %.1f $mean] ps,\
    partition registers at [format %.1f $target] ps"
  for {set stage 1} {$mean < $target + $launch_aim} {incr stage} {
    if {$stage > $balance_stages_max} {
      error "cts: the registers behind $gate_name stay [format %.1f [expr {$target - $mean}]] ps early"
    }
    set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell $balance_buffer \
      -load_pins [list [sta::db_to_sta_pin [$gate findITerm CLK]]] -location [centre_of $gate] \
      -buffer_name clock_gate_delay_ -net_name clock_gate_delay_]]
    estimate_parasitics -placement
    set mean [group_mean $pins]
    puts "cts: $gate_name delayed by $stage buffers, its launching registers at [format %.1f $mean] ps"
    if {$mean > $target + $launch_late_max} {
      take_out [list $buffer]
      estimate_parasitics -placement
      set mean [group_mean $pins]
      puts "cts: the last buffer ahead of $gate_name taken out, its launching registers at [format %.1f $mean] ps"
      break
    }
    set_dont_touch [$buffer getName]
    incr gate_delays
  }
}
set net_delays 0
dict for {key pins} $free {
  lassign $key net stream
  set target [dict get $targets $stream]
  set mean [group_mean $pins]
  if {$mean >= $target - $launch_early_max} {
    if {$mean < $target} {
      puts "cts: [llength $pins] launching registers of stream $stream on $net at [format %.1f $mean] ps,\
        within $launch_early_max ps of the partition registers at [format %.1f $target] ps"
    }
    continue
  }
  set x 0.0
  set y 0.0
  foreach pin $pins {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found pin_x pin_y
    set x [expr {$x + $pin_x / double($dbu) / [llength $pins]}]
    set y [expr {$y + $pin_y / double($dbu) / [llength $pins]}]
  }
  set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell $balance_buffer -load_pins $pins \
    -location [list $x $y] -buffer_name clock_launch_${stream}_ -net_name clock_launch_${stream}_]]
  estimate_parasitics -placement
  set previous $mean
  set mean [group_mean $pins]
  puts "cts: [llength $pins] launching registers of stream $stream on $net from [format %.1f $previous] to\
    [format %.1f $mean] ps, partition registers at [format %.1f $target] ps"
  if {$mean > $target + $launch_late_max} {
    take_out [list $buffer]
    estimate_parasitics -placement
    puts "cts: the buffer ahead of them taken out"
    continue
  }
  incr net_delays
}
puts "cts: $gate_delays buffers delay enable gates, and $net_delays more delay free launching registers"

# Hold the boundary flops at their cells from here on. The tree builder
# cannot take a dont_touch flop as a sink, so the hold comes only now.
source flow/top/boundary_cells.tcl
set_boundary_cells $boundary_flops 1
detailed_placement

# Repair setup, then hold at both corners
estimate_parasitics -placement
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
improve_placement
check_placement -verbose

# Report the clocks, the taps and the timing of both corners
estimate_parasitics -placement
foreach corner {slow fast} {
  dict for {stream net} $tap_nets {
    set pin [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"]
    lassign [tap_arrival $pin $corner] early late
    puts "cts: tap $stream [get_full_name $pin] arrives at [format %.1f $early] to [format %.1f $late] ps at the $corner corner"
  }
}
report_clock_skew
report_register_latency slow
report_register_latency fast
source flow/top/report_timing.tcl

# Save the stage
report_design_area
write_db $::env(STAGE_ODB)
write_def $::env(STAGE_DEF)
