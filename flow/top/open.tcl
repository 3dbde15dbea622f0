# Open a saved stage of the top

source flow/top/settings.tcl
source flow/top/libraries.tcl
read_db $::env(STAGE_IN)
source flow/top/constraints.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Time the built clock trees from their stage on
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
  set_wire_rc -clock -layer $tree_wire_layer
}
