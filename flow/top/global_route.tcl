# Top level global routing

set ::clock_tree_built 1
source flow/top/open.tcl
source flow/top/clock_arrival.tcl
set reports $::env(REPORTS)
file mkdir $reports

# Hold the H-tree to its layers, and its spines to one length, by the
# router's own means where the tool hooks give them
source $::env(LAYOUT_HOOKS)
if {[info commands hold_net_layers] ne ""} {
  hold_net_layers $htree_layers $htree_nets $htree_spines $htree_match
}

# Hold the revision field's bit nets to M2 and below, so that a metal
# revision turns a bit on the lower masks alone
source $::env(ECO_HOOKS)
hold_eco_layers $field_layers $field_nets

# Close the upper layers over each partition to the top's own nets. The
# partition is extracted alone, so a wire above its M5 wiring would add
# coupling that neither level times. The blockages leave the supply nets out,
# because the stacks onto the partition's straps stand inside them.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $partition_master} {
    continue
  }
  set box [$inst getBBox]
  foreach layer $partition_blocked_layers {
    set blockage [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    $blockage setExceptPGNetsObstruction
  }
  puts "groute: [$inst getName] closed on $partition_blocked_layers"
}

# Route on the gcell grid, keeping a route that overflows for its report
global_route -congestion_report_file $reports/congestion_first.rpt -allow_congestion -verbose

# Repair timing on the global routes, then route the changed nets again. The
# functional constraints hold scan_en at 0, which takes the scan enable tree out
# of the slew and load checks, so the case is lifted while slew and load are
# repaired. That tree switches in the shift mode.
estimate_parasitics -global_routing
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_route -guide_file $reports/lpm_top.guide -congestion_report_file $reports/congestion.rpt \
  -allow_congestion -verbose

# Check that the H-tree's guides leave M6 and M7 only where they drop to a
# pin, within the gcells of its cells
set handle [open $reports/lpm_top.guide]
set guides [read $handle]
close $handle
foreach name $htree_nets {
  set net [$block findNet $name]
  set pins {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    lappend pins [list $x $y]
  }
  if {![regexp "\n$name\n\\(\n(\[^)\]*)\\)" "\n$guides" -> body]} {
    error "groute: no guides for $name"
  }
  set low 0
  set high 0
  foreach line [split [string trim $body] "\n"] {
    lassign $line x0 y0 x1 y1 layer
    if {$layer in {M6 M7}} {
      incr high
      continue
    }
    set near 0
    foreach pin $pins {
      lassign $pin x y
      set reach [expr {2 * ($x1 - $x0 + $y1 - $y0)}]
      if {$x >= $x0 - $reach && $x <= $x1 + $reach && $y >= $y0 - $reach && $y <= $y1 + $reach} {
        set near 1
      }
    }
    if {!$near} {
      incr low
    }
  }
  puts "groute: $name has $high guides on M6 and M7 and $low below them away from its pins"
  if {$low || !$high} {
    error "groute: the H-tree net $name leaves M6 and M7 away from its pins"
  }
}

# Report the taps, the clocks and the timing of both corners
estimate_parasitics -global_routing
source flow/top/report_clocks.tcl
source flow/top/report_timing.tcl

# Save the stage
report_design_area
write_db $::env(STAGE_ODB)
write_def $::env(STAGE_DEF)
