# Timing repair on the routed database where the extracted timing still misses

set corner_timing 1
source [file join [file dirname [info script]] load.tcl]
set ::clock_tree_built 1
open_stage detail_route
keep_clock_trunks
foreach corner $timing_corners {
  read_spef -corner $corner [file join $::env(FLOW_DIR) detail_route.$corner.spef]
}

set block [ord::get_db_block]
set setup_slack [sta::worst_slack -max]
set hold_slack [sta::worst_slack -min]
puts [format "ECO: worst setup slack %.3f ns, worst hold slack %.3f ns on the extracted route" \
  $setup_slack $hold_slack]

# Repair round
# Fill comes out so that new and resized cells find room, and goes back before the route. Nets
# whose pins moved lose their wires and are routed again.
proc repair_round {} {
  global filler_prefix cell_padding repair_area_per_period eco_setup_margin eco_hold_margin
  global repair_slew_margin decap_cells fill_cells route_iterations
  set block [ord::get_db_block]
  set places [dict create]
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [list [$inst getMaster] [$inst getLocation]]
  }
  foreach inst [$block getInsts] {
    if {[string match "${filler_prefix}*" [$inst getName]]} {
      odb::dbInst_destroy $inst
    }
  }
  global_route -start_incremental
  set_placement_padding -global -left $cell_padding -right $cell_padding
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
  set_repair_price $repair_area_per_period
  repair_timing -setup -setup_margin $eco_setup_margin
  repair_timing -hold -hold_margin $eco_hold_margin {*}[hold_repair_options]
  repair_design -slew_margin $repair_slew_margin

  # Only new and resized cells move in legalization, so that the repair does not shove clock
  # cells aside and send their routes in the crowded north edge channel onto met3.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $places $name]
        && [lindex [dict get $places $name] 0] eq [$inst getMaster]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $places $name] && [dict get $places $name] eq [list [$inst getMaster] [$inst getLocation]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    odb::dbWire_destroy [$net getWire]
  }
  puts "ECO: [dict size $touched] nets routed again"
  global_route -end_incremental
  set_placement_padding -global -left 0 -right 0
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
  filler_placement -prefix $filler_prefix [concat $decap_cells $fill_cells]
  global_connect
  lassign [clock_nets] trunks leaves
  detailed_route -output_drc [file join $::env(FLOW_DIR) reports eco.drc.rpt] \
    -droute_end_iter $route_iterations -verbose 1 {*}[first_route_options $trunks]
}

source [file join [file dirname [info script]] .. scripts clock_nets.tcl]

# Trunk repair
# The router leaves a few trunk segments a little past a pin on met1 to met3, or at the minimum
# width, where the trunk report takes them for faults (1 to 7 on the trials of the run record clock-power). Those nets
# lose their wires and are routed again, for up to five rounds.
proc repair_trunks {} {
  global trunk_pin_reach trunk_taper_reach trunk_layers trunk_width_factor route_iterations
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set reach [expr {round($trunk_pin_reach * $dbu)}]
  set taper_span [expr {round($trunk_taper_reach * $dbu)}]
  for {set round 1} {$round <= 5} {incr round} {
    lassign [clock_nets] trunks leaves
    set faulty {}
    foreach net $trunks {
      if {[$net getWire] eq "NULL"} {
        continue
      }
      foreach segment [trunk_segments $net $trunk_layers $trunk_width_factor $reach $taper_span] {
        if {[string match FAIL* [lindex $segment 3]]} {
          lappend faulty $net
          break
        }
      }
    }
    puts "Trunk repair, round $round: [llength $faulty] trunk nets with faults"
    if {[llength $faulty] == 0} {
      break
    }
    # From the second round on, the signal nets whose wires pass near a fault are routed again too,
    # since a trunk that keeps a taper away from its pins is hemmed in by them (a taper at the
    # north-east corner of LB1 came back in every round). The window grows by 5 um a round, because
    # a jog in the middle of a met4 trunk came back with the nets within 5 um routed again.
    set reroute $faulty
    if {$round > 1} {
      set window [expr {round(5.0 * ($round - 1) * $dbu)}]
      set boxes {}
      foreach net $faulty {
        foreach box [trunk_fault_boxes $net $trunk_layers $trunk_width_factor $reach $taper_span] {
          lassign $box x_min y_min x_max y_max
          lappend boxes [list [expr {$x_min - $window}] [expr {$y_min - $window}] \
            [expr {$x_max + $window}] [expr {$y_max + $window}]]
        }
      }
      set trunk_names [dict create]
      foreach net $trunks {
        dict set trunk_names [$net getName] 1
      }
      set neighbours 0
      foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [dict exists $trunk_names [$net getName]] || [$net getWire] eq "NULL"} {
          continue
        }
        if {[wire_meets_boxes [$net getWire] $boxes]} {
          lappend reroute $net
          incr neighbours
        }
      }
      puts "Trunk repair, round $round: $neighbours signal nets near the faults routed again too"
    }
    global_route -start_incremental
    foreach net $reroute {
      odb::dbWire_destroy [$net getWire]
    }
    global_route -end_incremental
    detailed_route -output_drc [file join $::env(FLOW_DIR) reports eco.drc.rpt] \
      -droute_end_iter $route_iterations -verbose 1 {*}[first_route_options $trunks]
  }
}

# Rounds
# The route of the first round can move hold by a few hundredths of a ns (-0.014 ns at ff at
# sign-off on gap-1), so a second round repairs what the new extraction shows.
repair_round
repair_trunks
extract_corners eco
set setup_slack [sta::worst_slack -max]
set hold_slack [sta::worst_slack -min]
puts [format "ECO: worst setup slack %.3f ns, worst hold slack %.3f ns after the first round" \
  $setup_slack $hold_slack]
if {$setup_slack < $eco_setup_margin || $hold_slack < $eco_hold_margin} {
  repair_round
  repair_trunks
}

check_placement -verbose
save_stage eco 1
extract_corners eco
report_stage_timing eco given
