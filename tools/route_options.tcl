# The detailed router takes the global router's layers for a guide, not a
# rule: a trunk guided on met3 may run beside its pins on met1, which saves it
# the vias at both ends. Its own layer range holds the trunk and branch nets to
# the clock layers, but for the way into each pin.
proc route_options {} {
  set nets [trunk_nets]
  if {$nets ne ""} {
    set_net_routing -layers [join $::clock_trunk_layers -] $nets
  }
  return {}
}
