# Open a saved stage of the trie partition

source flow/trie/settings.tcl
source $::env(LAYOUT_HOOKS)
source flow/trie/libraries.tcl
read_db $::env(STAGE_IN)
source flow/trie/constraints.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
