# laypnr's own commands behind the hook procs of flow/load.tcl

# Per-net layer range, which the global and detailed router and the repairs keep to
proc keep_net_layers {nets layers} {
  if {[llength $nets] == 0} {
    return
  }
  set_net_routing -layers $layers [lmap net $nets {$net getName}]
}
