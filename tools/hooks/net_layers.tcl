# Layer range of single nets

# Hold each net to the layers from bottom to top for the router; buffers added
# later on these nets take the same range.
proc hold_net_layers {nets bottom top} {
  set_net_routing -layers $bottom-$top [get_nets $nets]
}
