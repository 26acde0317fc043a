# commands of the layout tool's own that the metal-only stage needs, behind names of the flow's

# routing layers for the nets named, which the routers keep to
proc eco_net_layers {nets layers} {
  set_net_routing -layers $layers $nets
}

# opens, dead ends, rings and joints of the wiring by metal alone, as a count
proc eco_wiring_faults {} {
  check_wiring -verbose
}
