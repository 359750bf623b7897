# Settings, libraries and stage database for every layout step

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

read_liberty $::env(STD_LIB)
read_liberty $::env(SRAM_LIB)

proc read_stage_constraints {} {
  global dont_use_cells
  read_sdc $::env(SDC)
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_dont_use $dont_use_cells
}

proc set_layer_ranges {} {
  global signal_layers clock_leaf_layers
  set_routing_layers -signal $signal_layers -clock $clock_leaf_layers
}

proc open_stage {name {constraints 1}} {
  read_db [file join $::env(FLOW_DIR) $name.odb]
  if {$constraints} {
    read_stage_constraints
  }
  set_layer_ranges
}

proc save_stage {name {def 0}} {
  write_db [file join $::env(FLOW_DIR) $name.odb]
  if {$def} {
    write_def [file join $::env(FLOW_DIR) $name.def]
  }
}

proc report_stage_timing {name} {
  set report [file join $::env(FLOW_DIR) reports $name.timing.rpt]
  file mkdir [file dirname $report]
  estimate_parasitics -placement
  report_worst_slack -max > $report
  report_worst_slack -min >> $report
  report_tns >> $report
  foreach clock [all_clocks] {
    set group [get_name $clock]
    report_checks -path_delay max -path_group $group -group_path_count 50 -format end >> $report
    report_checks -path_delay max -path_group $group -group_path_count 5 \
      -fields {slew cap input_pins fanout} -digits 3 >> $report
  }
  report_checks -path_delay max -path_group asynchronous -digits 3 >> $report
  report_checks -path_delay min -group_path_count 20 -format end >> $report
}

# Gaps in the constraints, as the timer sees them
proc report_stage_constraints {name} {
  set report [file join $::env(FLOW_DIR) reports $name.check_setup.rpt]
  file mkdir [file dirname $report]
  check_setup -verbose > $report
}

proc check_supply_pins {} {
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open] > 0} {
    error "[llength $open] supply pins without a net, such as [lrange $open 0 2]"
  }
}

proc scan_twin_of {master_name} {
  global scan_twins
  if {![regexp {^(.*__)([a-z]+)(_[0-9]+)$} $master_name -> prefix function drive]} {
    return ""
  }
  if {![dict exists $scan_twins $function]} {
    return ""
  }
  return "$prefix[dict get $scan_twins $function]$drive"
}

# Flops of the synchronizers, as listed by synthesis, by their names without escapes
proc synchronizer_flops {} {
  set flops [dict create]
  set listing [open $::env(SYNCHRONIZERS)]
  foreach line [split [read $listing] \n] {
    set name [string trim $line]
    if {$name ne ""} {
      dict set flops $name 1
    }
  }
  close $listing
  return $flops
}

proc plain_name {name} {
  return [string map {\\ ""} $name]
}
