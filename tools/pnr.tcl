# Place and route commands of the tool's own

# Give nets a range of routing layers, which estimates, repairs and the
# router keep to. Nets behind new buffers take the range over.
proc route_on_layers {layers nets} {
  set_net_routing -layers $layers $nets
}

# Let timing repair spend this much area, in percent, for one percent of the
# period.
proc repair_area_per_period {percent} {
  set_opt_config -area_per_period $percent
}
