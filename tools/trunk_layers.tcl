# Clock trunk layers

# Keep the trunks on their layers
# The router keeps a net to a layer range only by a command of its own; a clock layer range for all
# clock nets left short Metal3 jogs on the trunks.
foreach net_name $::trunk_nets {
  set_net_routing -layers $::env(TRUNK_LAYERS) [get_nets $net_name]
}
