# Trie partition floorplan

source flow/trie/settings.tcl
source flow/trie/libraries.tcl

# Read the synthesized netlist
read_verilog $::env(NETLIST)
link_design lpm_trie
source flow/trie/constraints.tcl

# Lay out the outline and its tracks
source $::env(OUTLINE_TCL)
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Place the macros and pins
source $::env(PLACEMENT_TCL)

# Fix the macros where the floorplan put them, and keep cells a halo away from
# their edges so that the pins' wires and the hold buffers stay in the channels
set core [[ord::get_db_block] getCoreArea]
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  set x0 [expr {max([ord::dbu_to_microns [$box xMin]] - $macro_halo, [ord::dbu_to_microns [$core xMin]])}]
  set y0 [expr {max([ord::dbu_to_microns [$box yMin]] - $macro_halo, [ord::dbu_to_microns [$core yMin]])}]
  set x1 [expr {min([ord::dbu_to_microns [$box xMax]] + $macro_halo, [ord::dbu_to_microns [$core xMax]])}]
  set y1 [expr {min([ord::dbu_to_microns [$box yMax]] + $macro_halo, [ord::dbu_to_microns [$core yMax]])}]
  create_blockage -region [list $x0 $y0 $x1 $y1]
}

# Close the strips between the macros and the die edge to M1 to M4. The macros
# block those layers, so east-west wires must take the corridor, and a strip a
# row or two high under a macro column would draw them in and overflow. Each
# strip stops short of its macro, because a macro's end pin lies 0.048 um from
# its edge and a wire on it needs the wide-metal spacing (0.072 um) from the strip.
set die [[ord::get_db_block] getDieArea]
set strip [ord::microns_to_dbu $logic_channel_min]
set clearance [ord::microns_to_dbu $strip_clearance]
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set sides {}
  if {[$box yMin] - [$die yMin] <= $strip} {
    lappend sides [list [$box xMin] [$die yMin] [$box xMax] [expr {[$box yMin] - $clearance}]]
  }
  if {[$die yMax] - [$box yMax] <= $strip} {
    lappend sides [list [$box xMin] [expr {[$box yMax] + $clearance}] [$box xMax] [$die yMax]]
  }
  if {[$box xMin] - [$die xMin] <= $strip} {
    lappend sides [list [$die xMin] [$box yMin] [expr {[$box xMin] - $clearance}] [$box yMax]]
  }
  if {[$die xMax] - [$box xMax] <= $strip} {
    lappend sides [list [expr {[$box xMax] + $clearance}] [$box yMin] [$die xMax] [$box yMax]]
  }
  foreach side $sides {
    foreach layer {M1 M2 M3 M4} {
      odb::dbObstruction_create [ord::get_db_block] [[ord::get_db_tech] findLayer $layer] {*}$side
    }
  }
}

# Cut the rows around the macros and add taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Build the power grid
source flow/trie/power_grid.tcl
pdngen
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

# Save the stage
report_design_area
write_db $::env(STAGE_ODB)
write_def $::env(STAGE_DEF)
