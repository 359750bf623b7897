# Decap, detailed routing, extraction at both corners

set corner_timing 1
source [file join [file dirname [info script]] load.tcl]
set ::clock_tree_built 1
open_stage global_route
keep_clock_trunks

# Decap and fill ahead of the route
filler_placement -prefix $filler_prefix [concat $decap_cells $fill_cells]
global_connect
check_placement -verbose

# The trunks are routed first, so that their double-width wires find room on met4 and met5.
lassign [clock_nets] trunks leaves
set drc_report [file join $::env(FLOW_DIR) reports detail_route.drc.rpt]
detailed_route -output_drc $drc_report -droute_end_iter $route_iterations -verbose 1 \
  {*}[first_route_options $trunks]
set antenna_report [file join $::env(FLOW_DIR) reports detail_route.antenna.rpt]
puts "Antenna violations: [check_antennas -report_file $antenna_report]"

# The database goes out before extraction, which drops the router's patches.
save_stage detail_route 1
extract_corners detail_route
report_stage_timing detail_route given
