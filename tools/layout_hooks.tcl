# laypnr commands behind the hook procs of flow/load.tcl

# Per-net layer range, which the global and detailed router and the repairs keep to
proc keep_net_layers {nets layers} {
  if {[llength $nets] == 0} {
    return
  }
  set_net_routing -layers $layers [lmap net $nets {$net getName}]
}

# Area that the repairs may give for each percent of the clock period
proc set_repair_price {area_per_period} {
  set_opt_config -area_per_period $area_per_period
}

# Options of detailed_route that route the given nets first and let them give way last
proc first_route_options {nets} {
  if {[llength $nets] == 0} {
    return {}
  }
  return [list -first_nets [lmap net $nets {$net getName}]]
}
