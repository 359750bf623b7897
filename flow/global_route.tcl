# Global routing, timing repair on the global routes, antenna repair

set corner_timing 1
source [file join [file dirname [info script]] load.tcl]
set ::clock_tree_built 1
open_stage cts
keep_clock_trunks
set_placement_padding -global -left $cell_padding -right $cell_padding
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

set_global_routing_layer_adjustment met1-met4 $routing_adjustment
set congestion_report [file join $::env(FLOW_DIR) reports global_route.congestion.rpt]
global_route -congestion_report_file $congestion_report -verbose

# Repair on the global routes
# Cells that the repairs add or move are legalized and their nets routed again.
estimate_parasitics -global_routing
repair_design -slew_margin $repair_slew_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental

# Hold buffers can land far from their loads, so slew is repaired again after them.
estimate_parasitics -global_routing
set_repair_price $repair_area_per_period
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
repair_design -slew_margin $repair_slew_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental

# Antennas
repair_antennas $diode_cell -ratio_margin $antenna_margin
check_placement -verbose
set antenna_report [file join $::env(FLOW_DIR) reports global_route.antenna.rpt]
puts "Antenna violations after repair: [check_antennas -report_file $antenna_report]"

# Line-buffer write bus
# The port-0 pins of the line buffers are fed from the input register at the west edge, across
# the channels along the north and south edges. Their routed length is set against their half
# perimeter, which shows any detour round crowded gcells.
set block [ord::get_db_block]
set write_nets [dict create]
foreach inst [$block getInsts] {
  if {![string match $line_buffer_pattern [$inst getName]] || ![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [regexp {0(\[|$)} [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      dict set write_nets [[$iterm getNet] getName] [$iterm getNet]
    }
  }
}
set write_report [file join $::env(FLOW_DIR) reports global_route.write_bus.rpt]
report_wire_length -net [dict keys $write_nets] -global_route -file $write_report
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set perimeter 0.0
dict for {name net} $write_nets {
  set box [$net getTermBBox]
  set perimeter [expr {$perimeter + ([$box dx] + [$box dy]) / double($dbu)}]
}
puts [format "Line-buffer write bus: %d nets, %.0f um of half perimeter" [dict size $write_nets] $perimeter]

save_stage global_route
report_stage_timing global_route global_routing
