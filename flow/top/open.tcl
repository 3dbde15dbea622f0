# Open a saved stage of the top

source flow/top/settings.tcl
source flow/top/libraries.tcl
read_db $::env(STAGE_IN)
source flow/top/constraints.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
