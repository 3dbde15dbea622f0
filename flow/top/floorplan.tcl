# Top level floorplan

source flow/top/settings.tcl
source flow/top/libraries.tcl

# Read the synthesized netlist
read_verilog $::env(NETLIST)
link_design lpm_top
source flow/top/constraints.tcl

# Lay out the outline and its tracks
source $::env(OUTLINE_TCL)
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Place each stream's partition and root array in its quadrant
source $::env(PLAN_TCL)
set block [ord::get_db_block]
set placed {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq $partition_master} {
    set places $partition_place
    set pattern $partition_stream
  } elseif {$master eq $root_master} {
    set places $root_place
    set pattern $root_stream
  } else {
    continue
  }
  set name [$inst getName]
  if {![regexp $pattern $name -> stream]} {
    error "floorplan: $master instance $name has no stream number"
  }
  lassign [dict get $places $stream] x y orientation
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  dict lappend placed $master $name
  puts "floorplan: $name ($master) at $x $y $orientation"
}
foreach master [list $partition_master $root_master] {
  if {![dict exists $placed $master] || [llength [dict get $placed $master]] != 4} {
    error "floorplan: expected four instances of $master"
  }
}

# Cut the rows around the blocks and add taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Build the power grid
source flow/top/power_grid.tcl
pdngen
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

# Place the pins by the plan
source $::env(PINS_TCL)

# Save the stage
report_design_area
write_db $::env(STAGE_ODB)
write_def $::env(STAGE_DEF)
