# Layout tool hooks of metal changes

# Hold a metal change's nets to a range of layers in routing
proc hold_eco_layers {layers nets} {
  set_net_routing -layers $layers $nets
}
