# Congestion picture

source flow/trie/settings.tcl

# Read the technology, cells, macros and the placed layout
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}
read_def $::env(PICTURE_DEF)

# Route the placement on the partition's layers, with the same adjustments
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -verbose

# Show the congestion over the cells and macros
gui::show "
  gui::fit
  gui::set_display_controls {*} visible false
  gui::set_display_controls {Instances/*} visible true
  gui::set_display_controls {Heat Maps/Routing Congestion} visible true
  gui::set_display_controls {Misc/Scale bar} visible true
  save_image -resolution [expr {[ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDX]] / $::env(PICTURE_WIDTH)}] $::env(PICTURE_PNG)
" false
