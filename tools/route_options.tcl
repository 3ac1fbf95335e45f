# The detailed router takes the global router's layers for a guide, not a
# rule, and its trunk rule widens met3 and met4 only: where trunks run side by
# side, a trunk takes met1 at the default width. Its own layer range holds the
# trunk and branch nets to the clock layers, but for the way into each pin.
# Routed first, they take the straight tracks before the signal nets do, so
# that their length does not depend on the order of the other nets.
proc route_options {} {
  set nets [trunk_nets]
  if {$nets eq ""} {
    return {}
  }
  set_net_routing -layers [join $::clock_trunk_layers -] $nets
  return [list -first_nets $nets]
}
