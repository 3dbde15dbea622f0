# Trie partition global routing

source flow/trie/open.tcl
set reports $::env(REPORTS)
file mkdir $reports

# Route with the capacity that the congestion map asks to keep free
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $reports/congestion.rpt -verbose
write_guides $reports/lpm_trie.guide

# Report the routed wires before repair
estimate_parasitics -global_routing
source flow/trie/report_timing.tcl
report_check_types -max_slew -max_capacitance -violators

# Find the corridor between the macro rows and the macro block that it crosses
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set lower_top [$core yMin]
set upper_bottom [$core yMax]
set block_west [$core xMax]
set block_east [$core xMin]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $node_macro} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMin] < ([$core yMin] + [$core yMax]) / 2} {
    set lower_top [expr {max($lower_top, [$box yMax])}]
  } else {
    set upper_bottom [expr {min($upper_bottom, [$box yMin])}]
  }
  if {[$box xMin] > [$core xMin]} {
    set block_west [expr {min($block_west, [$box xMin])}]
    set block_east [expr {max($block_east, [$box xMax])}]
  }
}
set corridor_y [expr {($lower_top + $upper_bottom) / 2.0 / $dbu}]
set block_west [expr {double($block_west) / $dbu}]
set block_east [expr {double($block_east) / $dbu}]
puts [format "corridor: y %.2f to %.2f um, macro block x %.2f to %.2f um" [expr {double($lower_top) / $dbu}] \
        [expr {double($upper_bottom) / $dbu}] $block_west $block_east]

# Put a repeater in the middle of the corridor on each net between the two logic
# channels whose loads see more than a share of the slew limit. Such a net runs
# round through the corridor, but repair_design buffers it along the straight
# line over the macros, which legalizes to the net's two ends.
set slowest [lindex $corners 0]
set corridor_x [expr {($block_west + $block_east) / 2.0}]
proc corridor_repeaters {share} {
  global block dbu slowest block_west block_east corridor_x corridor_y corridor_buffer
  with_output_to_variable slew_report {
    report_check_types -max_slew -max_count [llength [get_pins -hierarchical *]] -digits 2 -scenes $slowest
  }
  set far_loads {}
  set checked 0
  foreach line [split $slew_report \n] {
    if {![regexp {^\s*(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+\S+\s+\((MET|VIOLATED)\)$} $line -> name limit slew]} {
      continue
    }
    incr checked
    if {$slew <= $share * $limit} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq "" || [get_property $pin direction] ne "input"} {
      continue
    }
    set net [get_nets -of_objects $pin]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1 || [sta::is_clock [lindex $driver 0]]} {
      continue
    }
    lassign [[$block findITerm [get_full_name $driver]] getAvgXY] found driver_x driver_y
    lassign [[$block findITerm $name] getAvgXY] found load_x load_y
    set driver_x [expr {double($driver_x) / $dbu}]
    set load_x [expr {double($load_x) / $dbu}]
    if {min($driver_x, $load_x) < $block_west && max($driver_x, $load_x) > $block_east} {
      dict lappend far_loads [get_full_name $net] $pin
    }
  }
  if {!$checked} {
    error "groute: no slew check read at $slowest"
  }
  global_route -start_incremental
  dict for {net pins} $far_loads {
    set buffer [insert_buffer -buffer_cell $corridor_buffer -load_pins $pins -location [list $corridor_x $corridor_y] \
                  -buffer_name corridor -net_name corridor]
    puts "corridor: [get_full_name $buffer] on $net before [llength $pins] loads"
  }
  puts "corridor: [dict size $far_loads] repeaters, $checked pins checked"
  detailed_placement
  global_route -end_incremental
  return [dict size $far_loads]
}
corridor_repeaters [expr {(100 - $slew_margin) / 100.0}]

# Repair slew, load and timing on the routed wires at both corners, and route
# what moved
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
detailed_placement
global_route -end_incremental

# Repeat the corridor repeaters on the nets that the repair left across the
# macro block with its buffers at the two ends, and repair those again
for {set pass 1} {$pass <= 3} {incr pass} {
  estimate_parasitics -global_routing
  if {![corridor_repeaters [expr {(100 - $slew_margin) / 100.0}]]} {
    break
  }
  estimate_parasitics -global_routing
  global_route -start_incremental
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin
  detailed_placement
  global_route -end_incremental
}

# Repair timing on the routed wires at both corners, and route what moved
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion.rpt

# Report timing and save the stage
estimate_parasitics -global_routing
source flow/trie/report_timing.tcl
report_check_types -max_slew -max_capacitance -violators
report_design_area
write_db $::env(STAGE_ODB)
write_def $::env(STAGE_DEF)
