# Layout tool hooks of metal changes and of the revision field

# Hold a metal change's nets, or the revision field's bit nets, to a range of
# layers in routing
proc hold_eco_layers {layers nets} {
  set_net_routing -layers $layers $nets
}
