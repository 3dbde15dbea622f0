# Trie partition clock tree

source flow/trie/open.tcl
set block [ord::get_db_block]
set reports $::env(REPORTS)
file mkdir $reports

# Price clock wires as the M5 trunks they will be, not at the platform's
# average, which is well over twice the resistance
set_wire_rc -clock -layer $clock_wire_layer

# Take the macros off the clock net until the register tree stands. The builder
# would give them a tree of their own, clocked apart from the registers that
# drive their inputs.
set macros {}
foreach iterm [[$block findNet clk] getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend macros [$iterm getInst]
    $iterm disconnect
  }
}
puts "clock: [llength $macros] macro clock pins set aside"

# Find the two logic channels. The middle and east macro columns stand back to
# back and close M1 to M4, so a clock wire from one channel to the other must go
# round through the corridor, which the tree builder does not foresee. Each
# channel therefore gets a tree of its own, from a tap at its mouth on the corridor.
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_middle [expr {([$core yMin] + [$core yMax]) / 2}]
set columns {}
set south_top [$core yMin]
set north_bottom [$core yMax]
foreach inst $macros {
  if {[[$inst getMaster] getName] ne $node_macro} {
    continue
  }
  set box [$inst getBBox]
  dict lappend columns [$box xMin] [$box xMax]
  if {[$box yMax] < $core_middle} {
    set south_top [expr {max($south_top, [$box yMax])}]
  } else {
    set north_bottom [expr {min($north_bottom, [$box yMin])}]
  }
}
set edges [lsort -integer [dict keys $columns]]
if {[llength $edges] != 3} {
  error "clock: expected three macro columns in two rows, found columns at $edges"
}
set split [lindex $edges 2]
set block_west [lindex $edges 1]
set block_east [tcl::mathfunc::max {*}[dict get $columns $split]]
set corridor_y [expr {($south_top + $north_bottom) / 2}]
puts [format "clock: channels meet the corridor at x %.2f and %.2f um, y %.2f um" \
  [expr {double($block_west) / $dbu}] [expr {double($block_east) / $dbu}] [expr {double($corridor_y) / $dbu}]]

# Drive both taps from a root buffer beside the clock pin
set port_net [$block findNet clk]
set pin_box [[$block findBTerm clk] getBBox]
set root_x [expr {double([$core xMax]) / $dbu - $clock_tap_offset}]
set root_y [expr {double([$pin_box yMin] + [$pin_box yMax]) / 2 / $dbu}]
insert_buffer -buffer_cell $clock_root_buffer -net clk -location [list $root_x $root_y] \
  -buffer_name clock_root -net_name clock_trunk
set root [[lindex [$port_net getITerms] 0] getInst]
set root_net [[$root findITerm Y] getNet]

# Move each register to the tap of its channel
set taps {}
foreach side {west east} x [list [expr {double($block_west) / $dbu - $clock_tap_offset}] \
    [expr {double($block_east) / $dbu + $clock_tap_offset}]] {
  set tap [odb::dbInst_create $block [[ord::get_db] findMaster $clock_root_buffer] clock_tap_$side]
  $tap setLocation [expr {round($x * $dbu)}] $corridor_y
  $tap setPlacementStatus PLACED
  set net [odb::dbNet_create $block clock_$side]
  $net setSigType CLOCK
  [$tap findITerm A] connect $root_net
  [$tap findITerm Y] connect $net
  dict set taps $side $net
}
set counts {west 0 east 0}
foreach iterm [$root_net getITerms] {
  if {[$iterm isOutputSignal] || [string match clock_tap_* [[$iterm getInst] getName]]} {
    continue
  }
  set box [[$iterm getInst] getBBox]
  set side [expr {([$box xMin] + [$box xMax]) / 2 < $split ? "west" : "east"}]
  $iterm disconnect
  $iterm connect [dict get $taps $side]
  dict incr counts $side
}
puts "clock: [dict get $counts west] registers on the west tap, [dict get $counts east] on the east tap"
detailed_placement

# Take the register enables' clock gates off the taps and drive them from the
# trunk, each placed beside its channel's tap. Their own trees are then about
# as deep as a tap's tree below the tap, so their registers arrive with the
# rest. A gate whose enable comes from a pin stays beside the pins, because
# that enable arrives late in the cycle.
set gates {}
foreach side {west east} {
  set tap [$block findInst clock_tap_$side]
  lassign [$tap getLocation] tap_x tap_y
  foreach iterm [[dict get $taps $side] getITerms] {
    set inst [$iterm getInst]
    if {![string match $clock_gate_cells [[$inst getMaster] getName]]} {
      continue
    }
    $iterm disconnect
    $iterm connect $root_net
    if {![string match $pin_enable_gates [$inst getName]]} {
      $inst setLocation $tap_x [expr {$tap_y + round($clock_gate_offset * $dbu)}]
    }
    dict set gates $inst [[$inst findITerm GCLK] getNet]
  }
}
puts "clock: [dict size $gates] register enable gates on the trunk"
detailed_placement

# Build the trees behind the gates and the two register trees together, so
# that the builder balances them against each other
estimate_parasitics -placement
build_clock_trees [concat [lmap net [dict values $gates] {$net getName}] [lmap net [dict values $taps] {$net getName}]] \
  $clock_buffers $clock_root_buffer $clock_max_skew

# Delay the clock of the gates whose registers routing leaves early. Routed,
# the pin gate's registers arrived 13 to 25 ps ahead of the others, because the
# placement estimate prices its long trunk wire high, and its enable from
# chain_in[80] kept only +0.5 ps at SS. The staging gate's came 7 ps early at FF.
dict for {gate net} $gates {
  foreach {pattern buffers} $gate_clock_delays {
    if {![string match $pattern [$gate getName]]} {
      continue
    }
    lassign [$gate getLocation] gx gy
    foreach cell $buffers {
      insert_buffer -buffer_cell $cell -load_pins [list [$gate getName]/CLK] \
        -location [list [expr {double($gx) / $dbu}] [expr {double($gy) / $dbu}]] -buffer_name clock_gate_delay \
        -net_name clock_gate_delay
    }
    puts "clock: [$gate getName] clocked through [join $buffers {, }]"
  }
}

# Time with the tree from here on, and place the port budgets on its mean arrival
set ::clock_tree_built 1
source flow/trie/constraints.tcl
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# Middle of the early and late clock arrival at a pin, in ps
proc clock_arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  if {![regexp {\(clk \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
    error "clock: no rising clock arrival at $pin"
  }
  expr {($early + $late) / 2}
}

# Clock pins of the registers below a net, through the tree's buffers
proc all_sinks_of {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend found {*}[all_sinks_of [$output getNet]]
        }
      }
    } else {
      lappend found "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  return $found
}

# List the branch nets of the tree, those that drive only tree buffers, with the
# place and slow-corner arrival of their driver
# Nets of the trees behind the gates, which no gate or macro may hang from
proc nets_below {net} {
  set found [list $net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend found {*}[nets_below [$output getNet]]
        }
      }
    }
  }
  return $found
}

proc tree_branches {} {
  global block clock_buffers gates
  set behind_gates {}
  dict for {gate net} $gates {
    foreach below [nets_below $net] {
      dict set behind_gates [$below getName] 1
    }
  }
  set branches {}
  foreach net [$block getNets] {
    if {[dict exists $behind_gates [$net getName]]} {
      continue
    }
    set driver ""
    set loads 0
    set buffers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        continue
      }
      incr loads
      if {[[[$iterm getInst] getMaster] getName] in $clock_buffers} {
        incr buffers
      }
    }
    if {$driver eq "" || $loads == 0 || $buffers != $loads} {
      continue
    }
    set pin "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
    if {![sta::is_clock [sta::find_pin $pin]]} {
      continue
    }
    lassign [[$driver getInst] getLocation] x y
    lappend branches [list $net $x $y [clock_arrival $pin slow]]
  }
  if {![llength $branches]} {
    error "clock: the tree has no branch nets to take the gate and macro clocks from"
  }
  return $branches
}
set branches [tree_branches]

# Hang each macro on its own buffer from a branch of its channel's tree, near it
# and about sram_branch_lead before the registers' mean. The macros' 50 ps of
# hold then falls mostly within the lead instead of needing hold buffers, and
# their inputs, which have over 200 ps of setup slack, pay for it.
set mean [mean_clock_arrival clk slow]
set target [expr {$mean - $sram_branch_lead}]
foreach inst $macros {
  set iterm [$inst findITerm clk]
  set box [$iterm getBBox]
  set px [expr {([$box xMin] + [$box xMax]) / 2}]
  set py [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  foreach branch $branches {
    lassign $branch net x y arrival
    if {($x < $split) != ($px < $split)} {
      continue
    }
    set distance [expr {double(abs($x - $px) + abs($y - $py)) / $dbu}]
    set score [expr {abs($arrival - $target) + $sram_branch_per_um * $distance}]
    if {$best eq "" || $score < [lindex $best 0]} {
      set best [list $score $net $arrival $distance]
    }
  }
  lassign $best score net arrival distance
  $iterm connect $net

  # Put the buffer in the channel just outside the pin edge
  set side [expr {[$inst getOrient] in {R0 MX} ? -1 : 1}]
  set location [list [expr {double($px) / $dbu + $side * $sram_buffer_offset}] [expr {double($py) / $dbu}]]
  insert_buffer -buffer_cell $sram_clock_buffer -load_pins [list [$inst getName]/clk] -location $location \
    -buffer_name sram_clock_buffer -net_name sram_clock
  puts [format "clock: %s from %s (arrives %.1f ps, %.1f um away)" [$inst getName] [$net getName] $arrival $distance]
}
estimate_parasitics -placement

# Move a macro whose lead falls outside its range to an earlier or later
# branch, or to the tap of its channel through one more buffer where no branch
# arrives early enough. A channel's tree grows deeper or shallower with its
# register count, so its branches move against the mean.

# Driver of a macro's clock buffer chain, and the net that feeds the chain
proc macro_clock_buffer {inst} {
  set net [[$inst findITerm clk] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
}

proc chain_source {buffer} {
  set net [[$buffer findITerm A] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match sram_clock_stage* [[$iterm getInst] getName]]} {
      return [[[$iterm getInst] findITerm A] getNet]
    }
  }
  return $net
}

# Lead as routing will leave it. Routed, a macro fed from a tap net, with or
# without one more buffer, led its placement estimate by 8 to 11 ps, and one
# fed from a branch trailed it by 4 to 6 ps (sram_tap_lead_bias,
# sram_branch_lead_bias), because routing speeds the registers' three or four
# tree levels more than the one or two in front of the macro.
proc routed_lead {inst} {
  global taps sram_tap_lead_bias sram_branch_lead_bias
  set lead [expr {[mean_clock_arrival clk slow] - [clock_arrival [$inst getName]/clk slow]}]
  set source [chain_source [macro_clock_buffer $inst]]
  if {$source in [dict values $taps]} {
    return [expr {$lead + $sram_tap_lead_bias}]
  }
  return [expr {$lead + $sram_branch_lead_bias}]
}

set lead_goal [expr {($sram_lead_min + $sram_lead_max) / 2.0}]
foreach pass {1 2} {
  foreach inst $macros {
    set lead [routed_lead $inst]
    if {$lead >= $sram_lead_min && $lead <= $sram_lead_max} {
      continue
    }
    set buffer [macro_clock_buffer $inst]
    set input [$buffer findITerm A]
    set driver [lindex [lmap iterm [[$input getNet] getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
    set now [clock_arrival "[[$driver getInst] getName]/[[$driver getMTerm] getName]" slow]
    set wanted [expr {$now - ($lead_goal - $lead)}]
    lassign [$buffer getLocation] bx by
    set side [expr {$bx < $split ? "west" : "east"}]
    set tap_arrival [clock_arrival clock_tap_$side/Y slow]
    set guesses {}
    foreach branch [concat $branches [list [list [dict get $taps $side] 0 0 $tap_arrival]]] {
      lassign $branch net x y arrival
      if {$net ne [dict get $taps $side] && ($x < $split) != ($bx < $split)} {
        continue
      }
      foreach {extra delay} [concat none 0 $sram_stage_buffers] {
        set guess [expr {$arrival + $delay}]
        lappend guesses [list [expr {abs($guess - $wanted)}] $net $arrival $extra]
      }
    }

    # Try the likeliest few and keep the one whose lead comes nearest the goal
    set original [$input getNet]
    set best [list [expr {abs($lead - $lead_goal)}] $original none $lead]
    foreach guess [lrange [lsort -real -index 0 $guesses] 0 [expr {$sram_trials - 1}]] {
      lassign $guess score net arrival extra
      if {$net eq $original && $extra eq "none"} {
        continue
      }
      $input disconnect
      $input connect $net
      if {$extra ne "none"} {
        set stage [insert_buffer -buffer_cell $extra -load_pins [list [$buffer getName]/A] \
          -location [list [expr {double($bx) / $dbu}] [expr {double($by) / $dbu}]] -buffer_name sram_clock_stage \
          -net_name sram_clock_stage]
      }
      estimate_parasitics -placement
      set trial [routed_lead $inst]
      if {$extra ne "none"} {
        remove_buffers [list [get_full_name $stage]]
      }
      $input disconnect
      $input connect $original
      if {abs($trial - $lead_goal) < [lindex $best 0]} {
        set best [list [expr {abs($trial - $lead_goal)}] $net $extra $trial]
      }
    }
    lassign $best score net extra trial
    if {$net eq $original && $extra eq "none"} {
      puts [format "clock: %s leads by %.1f ps as routed and no branch does better" [$inst getName] $lead]
      continue
    }
    $input disconnect
    $input connect $net
    if {$extra ne "none"} {
      insert_buffer -buffer_cell $extra -load_pins [list [$buffer getName]/A] \
        -location [list [expr {double($bx) / $dbu}] [expr {double($by) / $dbu}]] -buffer_name sram_clock_stage \
        -net_name sram_clock_stage
    }
    estimate_parasitics -placement
    puts [format "clock: %s led by %.1f ps as routed, now from %s through %s, leads by %.1f ps as routed" \
      [$inst getName] $lead [$net getName] $extra [routed_lead $inst]]
  }
}

# Repair setup, then hold, with both corners loaded
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
improve_placement
check_placement -verbose

# Report the tree and the macro leads at both corners
estimate_parasitics -placement
set handle [open $reports/clock.rpt w]
foreach corner {slow fast} {
  set latencies {}
  foreach pin [all_registers -clock_pins] {
    set inst [$block findInst [get_full_name [$pin instance]]]
    if {![[$inst getMaster] isBlock]} {
      lappend latencies [clock_arrival [get_full_name $pin] $corner]
    }
  }
  set latencies [lsort -real $latencies]
  set line [format "clock: %s corner, %d registers, insertion %.1f to %.1f ps, mean %.1f ps, spread %.1f ps" \
    $corner [llength $latencies] [lindex $latencies 0] [lindex $latencies end] [mean_clock_arrival clk $corner] \
    [expr {[lindex $latencies end] - [lindex $latencies 0]}]]
  puts $line
  puts $handle $line
  dict for {gate net} $gates {
    set arrivals [lsort -real [lmap pin [all_sinks_of $net] {clock_arrival $pin $corner}]]
    set line [format "clock: %s corner, gate %s, %d registers, arrival %.1f to %.1f ps" $corner [$gate getName] \
      [llength $arrivals] [lindex $arrivals 0] [lindex $arrivals end]]
    puts $line
    puts $handle $line
  }
  foreach inst $macros {
    set line [format "clock: %s corner, %s clock leads the mean by %.1f ps" $corner [$inst getName] \
      [expr {[mean_clock_arrival clk $corner] - [clock_arrival [$inst getName]/clk $corner]}]]
    puts $line
    puts $handle $line
  }
  with_output_to_variable text {report_clock_skew -corner $corner -digits 1}
  puts $text
  puts $handle $text
}
close $handle
source flow/trie/report_timing.tcl

# Save the stage
report_design_area
write_db $::env(STAGE_ODB)
write_def $::env(STAGE_DEF)
