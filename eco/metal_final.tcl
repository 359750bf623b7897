# Final database, DEF, netlist, parasitics and reports of a metal-only change

set corner_timing 1
source [file join [file dirname [info script]] .. flow load.tcl]
source [file join [file dirname [info script]] settings.tcl]
set ::clock_tree_built 1

read_lef $::env(TECH_LEF)
read_lef $::env(STD_LEF)
read_lef $::env(SRAM_LEF)
read_def [file join $::env(FLOW_DIR) eco_spliced.def]
read_stage_constraints
set_layer_ranges

set block [ord::get_db_block]
check_placement -verbose
check_supply_pins
set drc_report [file join $::env(FLOW_DIR) reports final.drc.rpt]
check_routes $drc_report
puts "Antenna violations: [check_antennas -report_file [file join $::env(FLOW_DIR) reports final.antenna.rpt]]"

save_stage final 1
write_verilog [file join $::env(FLOW_DIR) final.v]
write_sdc [file join $::env(FLOW_DIR) final.sdc]
set mark [file join $::env(FLOW_DIR) finish.odb]
file delete $mark
file link -hard $mark [file join $::env(FLOW_DIR) final.odb]

extract_parasitics -ext_model_file $nominal_extraction_rules
write_spef [file join $::env(FLOW_DIR) final.typ.spef]
extract_corners final
report_stage_timing final given
report_clock_skew > [file join $::env(FLOW_DIR) reports final.skew.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > [file join $::env(FLOW_DIR) reports final.electrical.rpt]
report_wire_length -summary > [file join $::env(FLOW_DIR) reports final.wire_length.rpt]

# Loads of the clock leaves that took a new flop, routed, against the clock plan's limit
set limits [dict create]
foreach {master limit} [dict get $drive_limits leaf] {
  dict set limits $master $limit
}
set over_limit {}
set report [open [file join $::env(FLOW_DIR) reports leaves.rpt] w]
set listing [open [file join $::env(FLOW_DIR) leaves.txt]]
foreach line [split [string trim [read $listing]] \n] {
  lassign $line name before
  set net [$block findNet $name]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [[$iterm getInst] getMaster]
    }
  }
  set after [expr {[[sta::find_net $name] capacitance [sta::cmd_scene] max] * 1e12}]
  set limit [dict get $limits [$driver getName]]
  set text [format "%s (%s): %.4f pF before, %.4f pF after, limit %.3f pF%s" $name [$driver getName] \
    $before $after $limit [expr {$after > $limit ? ", over" : ""}]]
  puts $text
  puts $report $text
  if {$after > $limit} {
    lappend over_limit $name
  }
}
close $listing
close $report
if {[llength $over_limit] > 0} {
  error "clock leaves over their limit: $over_limit"
}

# Length and worst pin slew of every changed net, on the slow corner's parasitics
set report [open [file join $::env(FLOW_DIR) reports changed_nets.rpt] w]
puts $report [format "%-40s %10s %10s" net "length um" "slew ns"]
set listing [open [file join $::env(FLOW_DIR) changed_nets.txt]]
foreach name [split [string trim [read $listing]] \n] {
  set net [$block findNet $name]
  set wire [$net getWire]
  set length [expr {$wire eq "NULL" ? 0.0 : [$wire getLength] / double([$block getDbUnitsPerMicron])}]
  set slew 0.0
  foreach iterm [$net getITerms] {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set slew [expr {max($slew, [get_property $pin slew_max])}]
  }
  puts $report [format "%-40s %10.1f %10.3f" $name $length $slew]
}
close $listing
close $report
