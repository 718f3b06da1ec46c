# Layer range of single nets
# The router keeps a net to a layer range with a command of its own, which OpenROAD's command set lacks. The
# caller gives the nets (odb objects) in net_layer_nets and the range in net_layer_range.
foreach net $net_layer_nets {
  set_net_routing -layers $net_layer_range [get_nets [$net getName]]
}
