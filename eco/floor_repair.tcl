# Release 1.2: repair of what the ECO's route still misses, then the final database and views

set corner_timing 1
source [file join [file dirname [info script]] .. flow load.tcl]
source [file join [file dirname [info script]] .. scripts clock_nets.tcl]
set ::clock_tree_built 1

set flow_dir $::env(FLOW_DIR)
set base_dir $::env(BASE_FLOW_DIR)

# The constraints are read again here because the crossing exceptions collect the registers of each
# clock when they are read, and the new flops came after that in the ECO's first session.
open_stage eco_route
keep_clock_trunks
foreach corner $timing_corners {
  read_spef -corner $corner [file join $flow_dir eco_route.$corner.spef]
}
set block [ord::get_db_block]
set setup_slack [sta::worst_slack -max]
set hold_slack [sta::worst_slack -min]
puts [format "ECO repair: worst setup slack %.3f ns, worst hold slack %.3f ns on the extracted route" \
  $setup_slack $hold_slack]
report_stage_timing eco_start given

# Cells of release 1.1 keep their sizes and places, so the repair sizes and buffers only around them.
set base_cells [dict create]
set base_def [open [file join $base_dir final.def]]
set in_components 0
while {[gets $base_def line] >= 0} {
  if {[string match "COMPONENTS *" $line]} {
    set in_components 1
  } elseif {[string match "END COMPONENTS*" $line]} {
    break
  } elseif {$in_components && [regexp {^\s*-\s+(\S+)\s} $line -> name]
            && ![string match "${filler_prefix}*" $name]} {
    dict set base_cells $name 1
  }
}
close $base_def
# They are locked before the repairs too, since the repairs legalise around the buffers they add
# and moved cells of release 1.1 by a site or two in a trial.
set held 0
set statuses [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $base_cells [$inst getName]]} {
    dict set statuses [$inst getName] [list [$inst getPlacementStatus] [$inst isDoNotTouch]]
    $inst setDoNotTouch 1
    $inst setPlacementStatus LOCKED
    incr held
  }
}
puts "ECO repair: $held cells of release 1.1 held"

# Repair rounds
# Setup is repaired to 0.30 ns, above release 1.1's goal of 0.25 ns at sign-off. No path of
# release 1.1 is below that in this timing (its worst is 0.52 ns), so only the new paths are
# touched.
set repair_setup_margin 0.30
for {set round 1} {$round <= 5} {incr round} {
  set setup_slack [sta::worst_slack -max]
  set hold_slack [sta::worst_slack -min]
  set slew_misses [sta::max_slew_violation_count]
  puts [format "ECO repair, round %d: setup %.3f ns, hold %.3f ns, %d slew misses" \
    $round $setup_slack $hold_slack $slew_misses]
  if {$setup_slack >= $repair_setup_margin && $hold_slack >= $eco_hold_margin && $slew_misses == 0} {
    break
  }
  set places [dict create]
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [list [$inst getMaster] [$inst getLocation]]
  }
  global_route -start_incremental
  foreach inst [$block getInsts] {
    if {[string match "${filler_prefix}*" [$inst getName]]} {
      odb::dbInst_destroy $inst
    }
  }
  set_placement_padding -global -left $cell_padding -right $cell_padding
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
  set_repair_price $repair_area_per_period
  repair_design -slew_margin $repair_slew_margin
  repair_timing -setup -setup_margin $repair_setup_margin
  repair_timing -hold -hold_margin $eco_hold_margin {*}[hold_repair_options]
  detailed_placement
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
  puts "ECO repair: [dict size $touched] nets routed again"
  global_route -end_incremental
  set_placement_padding -global -left 0 -right 0
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
  filler_placement -prefix $filler_prefix [concat $decap_cells $fill_cells]
  global_connect
  lassign [clock_nets] trunks leaves
  detailed_route -output_drc [file join $flow_dir reports eco_repair.drc.rpt] \
    -droute_end_iter $route_iterations -verbose 1 {*}[first_route_options $trunks]
  extract_corners eco_repair
}

# Trunk repair, as in the ECO stage of release 1.1
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set reach [expr {round($trunk_pin_reach * $dbu)}]
set taper_span [expr {round($trunk_taper_reach * $dbu)}]
for {set round 1} {$round <= 4} {incr round} {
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
  global_route -start_incremental
  foreach net $faulty {
    odb::dbWire_destroy [$net getWire]
  }
  global_route -end_incremental
  detailed_route -output_drc [file join $flow_dir reports eco_repair.drc.rpt] \
    -droute_end_iter $route_iterations -verbose 1 {*}[first_route_options $trunks]
}

dict for {name status} $statuses {
  set inst [$block findInst $name]
  $inst setPlacementStatus [lindex $status 0]
  $inst setDoNotTouch [lindex $status 1]
}

# Final database, views and reports, as release 1.1 writes them
filler_placement -prefix $filler_prefix [concat $decap_cells $fill_cells]
global_connect
check_placement -verbose
check_supply_pins
set drc_report [file join $flow_dir reports final.drc.rpt]
detailed_route -check_only -output_drc $drc_report
puts "Antenna violations: [check_antennas]"

save_stage final 1
write_verilog [file join $flow_dir final.v]
write_sdc [file join $flow_dir final.sdc]
extract_parasitics -ext_model_file $nominal_extraction_rules
write_spef [file join $flow_dir final.typ.spef]
extract_corners final
report_stage_timing final given
report_clock_skew > [file join $flow_dir reports final.skew.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > [file join $flow_dir reports final.electrical.rpt]
report_wire_length -summary > [file join $flow_dir reports final.wire_length.rpt]
