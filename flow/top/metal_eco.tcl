# Metal-only change of the routed top

set ::clock_tree_built 1
source flow/top/open.tcl
source flow/top/clock_arrival.tcl
set reports $::env(REPORTS)
file mkdir $reports
set block [ord::get_db_block]

# Read the change: the spares that it takes and the pins that it moves
source flow/top/eco_patch.tcl
lassign [read_eco_patch $::env(ECO_PATCH)] cells pins ranges

# Check that every cell taken is a placed spare of the named master
dict for {name master} $cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "metal eco: no cell $name in the layout"
  }
  if {![string match spare_* $name]} {
    error "metal eco: $name is not a spare cell"
  }
  if {[[$inst getMaster] getName] ne $master} {
    error "metal eco: $name is [[$inst getMaster] getName], not $master"
  }
}

# Count the layout's cells and places, which the change must keep
proc cell_places {block} {
  set places {}
  foreach inst [$block getInsts] {
    lappend places "[$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]"
  }
  return [lsort $places]
}
set places_before [cell_places $block]

# Start the incremental global route before any edit
global_route -start_incremental

# Join each pin to its net, noting the nets that lose or gain a pin. The
# spares and their tie nets are dont_touch, which guards them from repairs
# and also from this edit, so the guard is lifted around it.
set changed {}
set lost {}
foreach entry $pins {
  lassign $entry cell_name pin_name net_name
  set inst [$block findInst $cell_name]
  if {$inst eq "NULL"} {
    error "metal eco: no cell $cell_name"
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} {
    error "metal eco: $cell_name has no pin $pin_name"
  }
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $net_name]
    puts "metal eco: new net $net_name"
  }
  set old [$iterm getNet]
  set guarded [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  if {$old ne "NULL"} {
    set old_guarded [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $old_guarded
    dict set changed [$old getName] $old
    dict set lost [$old getName] $old
  }
  set net_guarded [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $net_guarded
  $inst setDoNotTouch $guarded
  dict set changed $net_name $net
  puts "metal eco: $cell_name/$pin_name from [expr {$old eq "NULL" ? "no net" : [$old getName]}] to $net_name"
}

# Keep every spare that the change takes dont_touch, so that no later repair
# sizes or removes it
dict for {name master} $cells {
  [$block findInst $name] setDoNotTouch 1
}

# Check that no cell was added, removed or moved
if {[cell_places $block] ne $places_before} {
  error "metal eco: the cells or their places differ from the start"
}

# Remove the wires of the nets that lost a pin, which would otherwise keep
# a branch to it. A net that only gains a pin keeps its wires, and the router
# adds the branch and mends what it must.
foreach {name net} $lost {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "metal eco: [dict size $changed] nets to route: [lsort [dict keys $changed]]"
puts "metal eco: [dict size $lost] of them lost a pin and are routed anew: [lsort [dict keys $lost]]"

# Route every changed net on the layers that the change allows, or on the
# range that the change gives the net. Left free, a net that only gains a pin
# can take new wire on any layer.
source $::env(ECO_HOOKS)
dict for {name range} $ranges {
  if {![dict exists $changed $name]} {
    error "metal eco: a layer range is given to $name, which the change leaves alone"
  }
}
hold_eco_layers $::env(ECO_LAYERS) [lmap name [dict keys $changed] {
  if {[dict exists $ranges $name]} continue
  set name
}]
dict for {name range} $ranges {
  hold_eco_layers $range [list $name]
}
global_route -end_incremental
detailed_route -output_drc $reports/drc.rpt -bottom_routing_layer M2 -top_routing_layer $top_routing_layer -verbose 1

# Count what the router's own check still finds
drt::check_drc -output_file $reports/drc_check.rpt
set handle [open $reports/drc_check.rpt]
set markers [regexp -all -line {^\s*violation type} [read $handle]]
close $handle
puts "metal eco: the router's check finds $markers violations"

# Save the changed layout before extraction
write_db $::env(STAGE_ODB)
write_def $::env(STAGE_DEF)
write_verilog -remove_cells $physical_cells [file rootname $::env(STAGE_ODB)].v

# Report the changed nets' wire, the clocks and the timing on extracted wires
foreach name [lsort [dict keys $changed]] {
  set net [$block findNet $name]
  set length 0
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set length [expr {double([$wire getLength]) / [$block getDbUnitsPerMicron]}]
  }
  puts [format "metal eco: net %-18s %3d pins %8.2f um" $name [llength [$net getITerms]] $length]
}
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $reports/lpm_top.spef
read_spef $reports/lpm_top.spef
source flow/top/report_clocks.tcl
source flow/top/report_timing.tcl
report_design_area
