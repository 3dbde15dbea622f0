# Layout tool hooks

# Build clock trees on the given nets. laypnr's builder spends skew on timing
# unless -max_skew bounds it.
proc build_clock_trees {nets buffers root_buffer max_skew} {
  clock_tree_synthesis -clk_nets $nets -buf_list $buffers -root_buf $root_buffer -max_skew $max_skew
}

# Extract the routed layout for the timer. laypnr hands the result to the timer
# only with -for_timing.
proc extract_for_timing {rules} {
  extract_parasitics -for_timing -ext_model_file $rules
}

# Hold nets to a range of layers, and a group of them to one length, in
# routing. The router keeps nets with a non-default rule off the clock layer
# range of set_routing_layers, so the top's H-tree needs set_net_routing.
proc hold_net_layers {layers nets match_nets match} {
  set_net_routing -layers $layers $nets
  set_net_routing -layers $layers -match_length $match $match_nets
}
