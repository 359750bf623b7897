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

# Hold repair aims at the margin and pads no end that meets it. By default the repair aims past the
# margin and sizes its padding by the slow corner's miss with the fast corner's cell delays: on a
# routed trial an input that missed by 0.25 ns (fast) and 0.60 ns (slow) got twelve buffers and
# ended 0.46 and 1.37 ns past its hold, which the slow corner's setup then paid for.
proc hold_repair_options {} {
  return {-hold_beyond 0 -hold_missed_only}
}
