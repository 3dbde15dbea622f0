# ECO changes on the routed layout

source $::env(ECO_LEVEL)/settings.tcl
source $::env(LAYOUT_HOOKS)
source $::env(ECO_LEVEL)/libraries.tcl
read_db $::env(STAGE_IN)

# Time the main mode on the layout's own parasitics, so that sizing is tried on
# real wires and the router weighs nets by their slack as in routing
foreach scene [sta::scenes] {
  read_spef -corner [$scene name] $::env(ECO_SPEF_IN)
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set work $::env(ECO_WORK)
set log [open $::env(ECO_DONE) w]
puts $log "# ECO changes as made, written by flow/eco_apply.tcl"
set placed {}
set touched {}

# Note the signal nets of an instance as touched
proc touch_nets {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      dict set ::touched [$net getName] $net
    }
  }
}

# Return the pin shapes of a master, to tell whether a swap moves any pin
proc pin_shapes {master} {
  set shapes [list [$master getWidth] [$master getHeight]]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return [lsort $shapes]
}

# Return the worst setup slack at an endpoint over every path group, of all
# paths or of those through some pins
proc setup_slack {pin corner args} {
  set slacks [lmap path [find_timing_paths -path_delay max -scenes $corner -to [get_pins $pin] {*}$args] {
    get_property $path slack
  }]
  return [expr {[llength $slacks] ? [tcl::mathfunc::min {*}$slacks] : 1e9}]
}

# Give an instance another cell of the same function. With an endpoint, the
# change stands only if it gains setup slack on the paths through the cell
# and costs none at the endpoint, where other paths can stay the worst.
proc eco_resize {name cell {endpoint ""} {corner ""}} {
  set inst [$::block findInst $name]
  set before [$inst getMaster]
  if {[$inst isDoNotTouch]} {
    puts $::log [join [list kept $name [$before getName] $cell dont_touch] \t]
    return
  }
  if {$endpoint ne ""} {
    set outputs [get_pins -of_objects [get_cells $name] -filter "direction == output"]
    set through [setup_slack $endpoint $corner -through $outputs]
    set worst [setup_slack $endpoint $corner]
  }
  if {![replace_cell $name $cell]} {
    error "eco apply: $name could not become $cell"
  }
  if {$endpoint ne ""} {
    set gain [expr {[setup_slack $endpoint $corner -through $outputs] - $through}]
    set change [expr {[setup_slack $endpoint $corner] - $worst}]
    if {$gain < 0.5 || $change < -0.1} {
      replace_cell $name [$before getName]
      puts $::log [join [list kept $name [$before getName] $cell [format %.2f $gain] [format %.2f $change]] \t]
      return
    }
  }
  set after [$inst getMaster]
  if {[pin_shapes $before] ne [pin_shapes $after]} {
    dict set ::placed $name $inst
    touch_nets $inst
  }
  puts $::log [join [list resized $name [$before getName] $cell] \t]
}

# Put a chain of delay cells in front of one endpoint pin, beside the pin
proc eco_hold_buffer {pin_name cell count} {
  set pin [get_pins -quiet $pin_name]
  if {$pin ne ""} {
    set box [[$::block findITerm $pin_name] getBBox]
  } else {
    set pin [get_ports $pin_name]
    set box [[$::block findBTerm $pin_name] getBBox]
  }
  set dbu [$::block getDbUnitsPerMicron]
  set location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
  for {set index 0} {$index < $count} {incr index} {
    set net [$::block findNet [get_full_name [get_nets -of_objects $pin]]]
    dict set ::touched [$net getName] $net
    set buffer [insert_buffer -buffer_cell $cell -load_pins $pin -location $location \
                  -buffer_name eco_hold -net_name eco_hold]
    set inst [$::block findInst [get_full_name $buffer]]
    dict set ::placed [$inst getName] $inst
    touch_nets $inst
    puts $::log [join [list buffered $pin_name [$inst getName] $cell] \t]
  }
}

# Put a repeater in front of one load pin, on the middle of the net's route.
# The middle is the centre of the wire segment that lies about as far from the
# driver as from the pin, so that a net that goes round a macro is cut on its
# way round and not over the macro.
proc eco_repeater {pin_name cell} {
  set iterm [$::block findITerm $pin_name]
  set net [$iterm getNet]
  set driver ""
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      set driver $other
    }
  }
  set wire [$net getWire]
  if {$driver eq "" || $wire eq "NULL"} {
    error "eco apply: net [$net getName] of $pin_name has no driver or no wire"
  }
  lassign [$driver getAvgXY] found driver_x driver_y
  lassign [$iterm getAvgXY] found load_x load_y
  set best ""
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      continue
    }
    set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
    set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
    set to_driver [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    set to_load [expr {abs($x - $load_x) + abs($y - $load_y)}]
    set score [expr {abs($to_driver - $to_load)}]
    if {$best eq "" || $score < [lindex $best 0]} {
      set best [list $score $x $y]
    }
  }
  if {$best eq ""} {
    error "eco apply: net [$net getName] of $pin_name has no wire segment"
  }
  set dbu [$::block getDbUnitsPerMicron]
  set location [list [expr {double([lindex $best 1]) / $dbu}] [expr {double([lindex $best 2]) / $dbu}]]
  dict set ::touched [$net getName] $net
  set buffer [insert_buffer -buffer_cell $cell -load_pins [get_pins $pin_name] -location $location \
                -buffer_name eco_repeater -net_name eco_repeater]
  set inst [$::block findInst [get_full_name $buffer]]
  dict set ::placed [$inst getName] $inst
  touch_nets $inst
  puts $::log [join [list repeated $pin_name [$inst getName] $cell [$net getName] {*}$location] \t]
}

# Split the loads of a net over new buffers until each driver keeps at most
# limit loads. The driver keeps the loads of least setup slack, and the others
# go to the buffers in groups by place along x.
proc eco_split_fanout {net_name cell limit} {
  set net [$::block findNet $net_name]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set pin [get_pins [$iterm getName]]
      set slack [get_property $pin slack_max]
      lassign [$iterm getAvgXY] found x y
      lappend loads [list [expr {$slack eq "" || $slack eq "INF" ? 1e9 : $slack}] $x $y $pin]
    }
  }
  set count [llength $loads]
  set groups [expr {max(1, int(ceil(double($count - $limit) / ($limit - 1))))}]
  set moved [lsort -real -index 1 [lrange [lsort -real -index 0 $loads] [expr {$limit - $groups}] end]]
  set size [expr {int(ceil(double([llength $moved]) / $groups))}]
  set dbu [$::block getDbUnitsPerMicron]
  dict set ::touched $net_name $net
  for {set first 0} {$first < [llength $moved]} {incr first $size} {
    set group [lrange $moved $first [expr {$first + $size - 1}]]
    set x [expr {double([tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]]) / [llength $group] / $dbu}]
    set y [expr {double([tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]]) / [llength $group] / $dbu}]
    set buffer [insert_buffer -buffer_cell $cell -load_pins [lmap load $group {lindex $load 3}] \
                  -location [list $x $y] -buffer_name eco_fanout -net_name eco_fanout]
    set inst [$::block findInst [get_full_name $buffer]]
    dict set ::placed [$inst getName] $inst
    touch_nets $inst
    puts $::log [join [list split $net_name [$inst getName] $cell [llength $group]] \t]
  }
}

# Open the incremental route and make the planned changes
global_route -start_incremental
source $::env(ECO_EDITS)
puts "eco apply: [dict size $placed] cells to place, [dict size $touched] nets touched"

# Clear the fill cells within 2 um along the row, and in the rows above and
# below, of every cell that was added or grew. Fill stays elsewhere, so that the
# rest of the rows and their wires stay as routed.
set fill_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    foreach pattern $fill_cells {
      if {[string match $pattern [$master getName]]} {
        dict set fill_masters [$master getName] 1
      }
    }
  }
}
set reach [expr {2 * [$block getDbUnitsPerMicron]}]
set rise [expr {round($row_height * [$block getDbUnitsPerMicron])}]
set cleared 0
dict for {name inst} $placed {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $reach}]
  set x1 [expr {[$box xMax] + $reach}]
  set y0 [expr {[$box yMin] - $rise}]
  set y1 [expr {[$box yMax] + $rise}]
  foreach other [$block getInsts] {
    if {![dict exists $fill_masters [[$other getMaster] getName]]} {
      continue
    }
    set near [$other getBBox]
    if {[$near xMax] > $x0 && [$near xMin] < $x1 && [$near yMax] > $y0 && [$near yMin] < $y1} {
      odb::dbInst_destroy $other
      incr cleared
    }
  }
}
puts "eco apply: cleared $cleared fill cells"

# Legalize the new and grown cells alone, every other cell locked where it
# stands. The placer warns of the fill cells left in the rows (DPL-0037), which
# the lock keeps in place.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $placed [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set origins [dict map {name inst} $placed {$inst getOrigin}]
if {[dict size $placed]} {
  detailed_placement
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
dict for {name inst} $placed {
  lassign [dict get $origins $name] x y
  lassign [$inst getOrigin] nx ny
  set dbu [$block getDbUnitsPerMicron]
  puts $log [join [list placed $name [format %.3f [expr {double($nx - $x) / $dbu}]] [format %.3f [expr {double($ny - $y) / $dbu}]]] \t]
}
check_placement -verbose

# Fill the cleared gaps again and join the new cells to the supplies
if {$cleared} {
  filler_placement -prefix ECO_FILLER_$::env(ECO_ROUND)_ $fill_cells
}
global_connect

# Take the wires off every touched net and route them again
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
if {[info exists htree_nets] && [info commands hold_net_layers] ne ""} {
  hold_net_layers $htree_layers $htree_nets $htree_spines $htree_match
}
detailed_route -output_drc $work/drc.rpt -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer $top_routing_layer -verbose 1

# Count what the router leaves
set handle [open $work/drc.rpt]
set markers [regexp -all -line {^\s*violation type} [read $handle]]
close $handle
puts "eco apply: [dict size $touched] nets routed again, $markers router violations"

# Save the changed layout. The stage extracts it from the DEF for timing, and
# the extraction stops on a net left open, so that it checks the wiring of the
# touched nets too.
write_db $::env(STAGE_ODB)
write_def $::env(STAGE_DEF)
puts $log [join [list routed [dict size $touched] $markers] \t]
close $log
puts "eco apply: wrote $::env(STAGE_ODB) and $::env(STAGE_DEF)"
