# Global routing, timing repair on the global routes, antenna repair

set corner_timing 1
source [file join [file dirname [info script]] load.tcl]
set ::clock_tree_built 1
open_stage cts
keep_clock_trunks
set_placement_padding -global -left $cell_padding -right $cell_padding
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

set_global_routing_layer_adjustment met1-met4 $routing_adjustment
# The congestion report is deleted before every route, because the router writes one only when
# some gcell edge is over capacity.
set congestion_report [file join $::env(FLOW_DIR) reports global_route.congestion.rpt]
proc fresh_route {args} {
  file delete $::congestion_report
  global_route {*}$args
}
fresh_route -congestion_report_file $congestion_report -verbose

# Repair on the global routes
estimate_parasitics -global_routing
repair_design -slew_margin $repair_slew_margin
global_route -start_incremental
detailed_placement
fresh_route -end_incremental

# Slew is repaired again after hold repair, whose buffers can land far from their loads.
estimate_parasitics -global_routing
set_repair_price $repair_area_per_period
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin {*}[hold_repair_options]
repair_design -slew_margin $repair_slew_margin
global_route -start_incremental
detailed_placement
fresh_route -end_incremental

# Antennas on the trunks
# Each trunk of trunk_diode_length or more (half perimeter) gets a diode beside every load before
# the route. A trunk runs on met4 and met5 alone, so all of its metal counts against each buffer
# input, and the router would mend that with bridges on the lower metals or with distant diodes.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set diode_master [[ord::get_db] findMaster $diode_cell]
lassign [clock_nets] trunks leaves
global_route -start_incremental
set trunk_diodes 0
foreach net $trunks {
  set box [$net getTermBBox]
  if {[$box dx] + [$box dy] < round($trunk_diode_length * $dbu)} {
    continue
  }
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set load [$iterm getInst]
    if {[[$load getMaster] getType] eq "CORE_ANTENNACELL"} {
      continue
    }
    lassign [$load getLocation] x y
    set diode [odb::dbInst_create $block $diode_master "trunk_diode_$trunk_diodes"]
    $diode setLocation [expr {$x - [$diode_master getWidth]}] $y
    $diode setPlacementStatus PLACED
    [$diode findITerm DIODE] connect $net
    incr trunk_diodes
  }
  $net setDoNotTouch $kept
}
global_connect
detailed_placement
fresh_route -end_incremental
puts "Trunk diodes: $trunk_diodes"

# Overflow relief
# A route can leave a gcell edge or two over capacity in dense register arrays, where the pins of
# neighbouring cells crowd met2. Cells within reach of each such edge get two sites of room on
# either side and the route is redone, for a given number of rounds or until no edge is over.
proc overflow_boxes {report} {
  set boxes {}
  if {[file exists $report]} {
    set listing [open $report]
    foreach line [split [read $listing] \n] {
      if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
        lappend boxes [list $x0 $y0 $x1 $y1]
      }
    }
    close $listing
  }
  return $boxes
}

proc relieve_overflow {report rounds reach_um} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set reach [expr {round($reach_um * $dbu)}]
  for {set round 1} {$round <= $rounds} {incr round} {
    set boxes [overflow_boxes $report]
    puts "Overflow relief, round $round: [llength $boxes] gcell edges over capacity"
    if {[llength $boxes] == 0} {
      return
    }
    set crowded {}
    foreach inst [$block getInsts] {
      if {[$inst isFixed] || [[$inst getMaster] isBlock]} {
        continue
      }
      set box [$inst getBBox]
      foreach area $boxes {
        lassign [lmap value $area {expr {round($value * $dbu)}}] x0 y0 x1 y1
        if {[$box xMax] >= $x0 - $reach && [$box xMin] <= $x1 + $reach &&
            [$box yMax] >= $y0 - $reach && [$box yMin] <= $y1 + $reach} {
          lappend crowded [$inst getName]
          break
        }
      }
    }
    global_route -start_incremental
    set_placement_padding -instances [get_cells $crowded] -left 2 -right 2
    detailed_placement
    fresh_route -end_incremental
  }
  set boxes [overflow_boxes $report]
  if {[llength $boxes] > 0} {
    puts "Overflow relief: [llength $boxes] gcell edges still over capacity"
  }
}
relieve_overflow $congestion_report 4 7.0

# Antennas
file delete $congestion_report
repair_antennas $diode_cell -ratio_margin $antenna_margin
relieve_overflow $congestion_report 2 7.0
check_placement -verbose
set antenna_report [file join $::env(FLOW_DIR) reports global_route.antenna.rpt]
puts "Antenna violations after repair: [check_antennas -report_file $antenna_report]"

# Line-buffer write bus
# Routed length of the nets into port 0 of the line buffers, and their half perimeter, to show any
# detour round crowded gcells in the north and south channels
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
