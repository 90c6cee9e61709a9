# LAYER RANGE OF NAMED NETS
# laypnr's routers keep the clock layer range of set_routing_layers in the guides alone, so the detailed router
# is told the range net by net.
proc hold_net_layers {layers nets} {
  set_net_routing -layers $layers $nets
}
