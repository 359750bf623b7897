# laypnr options behind the hook procs of eco/settings.tcl

# Antennas are cured with metal bridges alone, and no repeater is added for timing, since a change
# in metal adds no cell.
proc metal_only_route_options {} {
  return {-bridge_antennas -no_timing}
}

# Violations of the routed layout, counted and written out without routing anything
proc check_routes {report} {
  detailed_route -check_only -output_drc $report
}
