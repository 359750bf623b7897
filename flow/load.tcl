# Settings, libraries and stage database for every layout step

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

# Libraries
# Stages from the clock tree on set corner_timing before sourcing this file and time the slow and
# fast corners together. The SRAM has a typical view only, which serves both corners under the
# grade's derates.
if {[info exists corner_timing] && $corner_timing} {
  set corner_libraries [dict create slow $::env(STD_LIB) fast $::env(FAST_LIB)]
  define_corners {*}$timing_corners
  foreach corner $timing_corners {
    read_liberty -corner $corner [dict get $corner_libraries $corner]
    read_liberty -corner $corner $::env(SRAM_LIB)
  }
} else {
  read_liberty $::env(STD_LIB)
  read_liberty $::env(SRAM_LIB)
}

# Tool hooks
# These procs do nothing here. The make include may name a file that fills them with the layout
# tool's commands.
proc keep_net_layers {nets layers} {}
proc set_repair_price {area_per_period} {}
proc first_route_options {nets} {
  return {}
}
proc hold_repair_options {} {
  return {}
}
if {[info exists ::env(LAYOUT_HOOKS)] && $::env(LAYOUT_HOOKS) ne ""} {
  source $::env(LAYOUT_HOOKS)
}

proc read_stage_constraints {} {
  global dont_use_cells
  read_sdc $::env(SDC)
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_dont_use $dont_use_cells
}

# Once the trees are built, the clock range covers the trunks, which reach no register or macro
# clock pin, while the leaves keep to the signal layers.
proc set_layer_ranges {} {
  global signal_layers clock_leaf_layers clock_trunk_layers
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_routing_layers -signal $signal_layers -clock $clock_trunk_layers
  } else {
    set_routing_layers -signal $signal_layers -clock $clock_leaf_layers
  }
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

proc report_stage_timing {name {parasitics placement}} {
  set report [file join $::env(FLOW_DIR) reports $name.timing.rpt]
  file mkdir [file dirname $report]
  if {$parasitics ne "given"} {
    estimate_parasitics -$parasitics
  }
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

# Clock networks
# A clock net is a trunk when every load is a buffer or inverter of the tree, and a leaf when it
# reaches a register, a clock gate or a macro. The trunk ends at the clock gates, so every net
# behind a gate is a leaf, the gate's short net into its own buffer too. Antenna diodes are no
# loads.
proc is_repeater {master_name} {
  return [regexp {__(buf|bufbuf|clkbuf|inv|clkinv|clkinvlp|dlygate|dlymetal|clkdlybuf)[a-z0-9]*_[0-9]+$} $master_name]
}

proc clock_nets {} {
  set block [ord::get_db_block]
  set trunks {}
  set leaves {}
  set pending {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set bterm [$block findBTerm [get_full_name $source]]
      if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
        lappend pending [list [$bterm getNet] 0]
      }
    }
  }
  set seen [dict create]
  while {[llength $pending] > 0} {
    lassign [lindex $pending 0] net gated
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set leaf $gated
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"} {
        continue
      } elseif {[is_repeater $master_name]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [list [$output getNet] $gated]
          }
        }
      } else {
        set leaf 1
        if {[string match *clkp_* $master_name]} {
          set output [$inst findITerm GCLK]
          if {[$output getNet] ne "NULL"} {
            lappend pending [list [$output getNet] 1]
          }
        }
      }
    }
    if {$leaf} {
      lappend leaves $net
    } else {
      lappend trunks $net
    }
  }
  return [list $trunks $leaves]
}

# Extracted parasitics for each corner, written beside the stage database and read back
proc extract_corners {name} {
  global timing_corners extraction_rules
  foreach corner $timing_corners {
    set spef [file join $::env(FLOW_DIR) $name.$corner.spef]
    extract_parasitics -ext_model_file [dict get $extraction_rules $corner]
    write_spef $spef
    read_spef -corner $corner $spef
  }
}

# Clock trunks keep their rule and layers through every later stage. The leaves are held to their
# layers net by net too, since the router takes a net that reaches only clock gates for a trunk.
proc keep_clock_trunks {} {
  global clock_trunk_rule clock_trunk_layers clock_leaf_layers
  lassign [clock_nets] trunks leaves
  keep_net_layers $leaves $clock_leaf_layers
  set rule [[ord::get_db_block] findNonDefaultRule $clock_trunk_rule]
  foreach net $trunks {
    if {[$net getNonDefaultRule] eq "NULL"} {
      assign_ndr -ndr $clock_trunk_rule -net [$net getName]
    }
  }
  keep_net_layers $trunks $clock_trunk_layers
  return [llength $trunks]
}
