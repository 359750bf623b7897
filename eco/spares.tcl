# Spare cells of a routed layout: groups, taps, reset nets, clock leaves, repeaters and connections
# A metal-only change sources this after it names its base layout in BASE_FLOW_DIR.

set corner_timing 1
source [file join [file dirname [info script]] .. flow load.tcl]
source [file join [file dirname [info script]] settings.tcl]
set ::clock_tree_built 1

read_db [file join $::env(BASE_FLOW_DIR) final.odb]
read_stage_constraints
foreach corner $timing_corners {
  read_spef -corner $corner [file join $::env(BASE_FLOW_DIR) final.$corner.spef]
}

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set report_file [open [file join $::env(FLOW_DIR) reports eco_connect.rpt] w]
proc note {text} {
  puts $text
  puts $::report_file $text
}

# Layers that the change may not touch: met4 and met5, and the vias that reach them
set held_metals {met4 met5}
proc upper_layers {net} {
  global held_metals
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set found {}
  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
      } else {
        set layers [list [[$shape getTechLayer] getName]]
      }
      foreach layer $layers {
        if {$layer in $held_metals} {
          lappend found $layer
        }
      }
    }
  }
  return [lsort -unique $found]
}

proc point_um {x y} {
  return [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]]
}
proc iterm_point {iterm} {
  lassign [$iterm getAvgXY] ok x y
  if {!$ok} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}
proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}
proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}
proc net_point {net} {
  set driver [driver_iterm $net]
  if {$driver ne ""} {
    return [iterm_point $driver]
  }
  return [iterm_point [lindex [$net getITerms] 0]]
}
proc find_inst {register} {
  set matches {}
  foreach inst [$::block getInsts] {
    if {[string first "${register}\$" [plain_name [$inst getName]]] == 0} {
      lappend matches $inst
    }
  }
  if {[llength $matches] != 1} {
    error "register $register matches [llength $matches] cells"
  }
  return [lindex $matches 0]
}
proc centroid {points} {
  set x 0
  set y 0
  foreach point $points {
    incr x [lindex $point 0]
    incr y [lindex $point 1]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}
proc net_load_pf {net} {
  return [expr {[[sta::find_net [$net getName]] capacitance [sta::cmd_scene] max] * 1e12}]
}

# Spare groups
# A group is known by the prefix of its cells, and every cell is used once.
set groups [dict create]
foreach inst [$block getInsts] {
  if {[regexp "^(${spare_prefix}\[0-9\]+_\[0-9\]+)_(\[a-z0-9\]+)\$" [$inst getName] -> group role]} {
    dict set groups $group $role $inst
  }
}
set used [dict create]
proc group_point {group} {
  return [centroid [lmap {role inst} [dict get $::groups $group] {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  }]]
}
dict for {group cells} $groups {
  dict set group_points $group [group_point $group]
}
proc free_group {point roles} {
  set best ""
  dict for {group where} $::group_points {
    set free 1
    foreach role $roles {
      if {[dict exists $::used "${group}_$role"]} {
        set free 0
      }
    }
    if {!$free} {
      continue
    }
    set gap [distance $where $point]
    if {$best eq "" || $gap < [lindex $best 1]} {
      set best [list $group $gap]
    }
  }
  return [lindex $best 0]
}
proc spare {group role} {
  set inst [dict get $::groups $group $role]
  if {[dict exists $::used [$inst getName]]} {
    error "spare [$inst getName] used twice"
  }
  dict set ::used [$inst getName] 1
  $inst setDoNotTouch 0
  set tie [[dict get $::groups $group tie] findITerm LO]
  [$tie getNet] setDoNotTouch 0
  return $inst
}
note "Spare groups: [dict size $groups]"

# Signals to tap
# The netlist query lists every net that carries each signal, with its polarity. Nets with wires on
# the held layers are left out, since routing them again would change those masks.
set found [dict create]
if {[info exists ::env(ECO_NETS)] && $::env(ECO_NETS) ne ""} {
  set listing [open $::env(ECO_NETS)]
  foreach line [split [read $listing] \n] {
    if {[llength $line] == 3} {
      lassign $line signal name polarity
      dict lappend found $signal [list $name [expr {$polarity eq "inverted" ? "true" : "false"}]]
    }
  }
  close $listing
}
proc candidates {signal inverted} {
  set result {}
  foreach entry [dict get $::found $signal] {
    lassign $entry name polarity
    if {$polarity ne $inverted} {
      continue
    }
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
      error "net $name of $signal is not in the database"
    }
    set upper [upper_layers $net]
    if {[llength $upper] > 0} {
      note "  $signal: [$net getName] left out, wired on $upper"
      continue
    }
    lappend result $net
  }
  return $result
}
proc nearest_net {nets point} {
  set best ""
  foreach net $nets {
    set gap [distance [net_point $net] $point]
    if {$best eq "" || $gap < [lindex $best 1]} {
      set best [list $net $gap]
    }
  }
  if {$best eq ""} {
    error "no candidate net near [point_um {*}$point]"
  }
  return [lindex $best 0]
}
# Where a signal has no net of the wanted polarity, the other one goes through a free inverting
# cell of the group that uses it: an inverter, or a NOR or NAND gate with its inputs joined.
proc invert {group net name} {
  foreach role {inv0 inv1 nor1 nor0 nand1 nand0} {
    if {![dict exists $::used "${group}_$role"]} {
      set cell [spare $group $role]
      foreach iterm [$cell getITerms] {
        if {[$iterm isInputSignal]} {
          join_pin $cell [[$iterm getMTerm] getName] $net
        }
      }
      note "    [$net getName] inverted by [$cell getName]"
      return [output_net $cell Y $name]
    }
  }
  error "no inverting cell left in $group"
}
proc tap {signal inverted group} {
  set point [group_point $group]
  set nets [candidates $signal $inverted]
  set flip 0
  if {[llength $nets] == 0} {
    set nets [candidates $signal [expr {$inverted eq "true" ? "false" : "true"}]]
    set flip 1
  }
  set net [nearest_net $nets $point]
  set driver_point [net_point $net]
  note [format "  %s%s: %s, driver at %.1f %.1f um, %d loads" [expr {($inverted eq "true") != $flip ? "not " : ""}] \
    $signal [$net getName] {*}[point_um {*}$driver_point] [expr {[llength [$net getITerms]] - 1}]]
  lappend ::changed_nets $net
  set label "eco_${signal}_[expr {$inverted eq "true" ? "low" : "high"}]"
  set ::tap_group $group
  if {$flip} {
    set near [nearest_free $driver_point {inv0 inv1 nor1 nor0 nand1 nand0} $group]
    set net [invert $near $net $label]
    set ::tap_group $near
  } elseif {[distance $driver_point $point] > $::tap_reach_um * $::dbu} {
    set near [nearest_repeater $driver_point $group]
    if {$near ne $group} {
      set net [buffer $near $net $label]
      set ::tap_group $near
    }
  }
  return $net
}

# The free group nearest a point that has one of the roles, where the using group, if it has one,
# wins ties
proc nearest_free {point roles {prefer ""}} {
  set best ""
  dict for {group where} $::group_points {
    set free [lmap role $roles {expr {[dict exists $::used "${group}_$role"] ? [continue] : $role}}]
    if {[llength $free] == 0} {
      continue
    }
    set gap [distance $where $point]
    if {$group eq $prefer} {
      set gap [expr {$gap - 1}]
    }
    if {$best eq "" || $gap < [lindex $best 1]} {
      set best [list $group $gap]
    }
  }
  if {$best eq ""} {
    error "no spare group has a free [join $roles { or }]"
  }
  return [lindex $best 0]
}
# A repeater is the group's buffer, or else a pair of its inverters
proc buffer {group net name} {
  if {![dict exists $::used "${group}_buf"]} {
    set cell [spare $group buf]
    join_pin $cell A $net
    note "    [$net getName] buffered by [$cell getName]"
    return [output_net $cell X $name]
  }
  set first [spare $group inv0]
  set second [spare $group inv1]
  join_pin $first A $net
  join_pin $second A [output_net $first Y "${name}_low"]
  note "    [$net getName] buffered by [$first getName] and [$second getName]"
  return [output_net $second Y $name]
}
# Distance of a point from the straight line between two others, which the steps keep near
proc off_line {point from to} {
  lassign $point x y
  lassign $from x0 y0
  lassign $to x1 y1
  set length [expr {hypot($x1 - $x0, $y1 - $y0)}]
  if {$length == 0} {
    return [expr {hypot($x - $x0, $y - $y0)}]
  }
  return [expr {abs(($x1 - $x0) * ($y0 - $y) - ($x0 - $x) * ($y1 - $y0)) / $length}]
}
proc repeater_free {group} {
  return [expr {![dict exists $::used "${group}_buf"]
    || (![dict exists $::used "${group}_inv0"] && ![dict exists $::used "${group}_inv1"])}]
}
proc nearest_repeater {point {prefer ""}} {
  set best ""
  dict for {group where} $::group_points {
    if {![repeater_free $group]} {
      continue
    }
    set gap [expr {[distance $where $point] - ($group eq $prefer ? 1 : 0)}]
    if {$best eq "" || $gap < [lindex $best 1]} {
      set best [list $group $gap]
    }
  }
  if {$best eq ""} {
    error "no spare group has a free repeater"
  }
  return [lindex $best 0]
}
set changed_nets {}
# Nets that an earlier change routed, which a later one leaves alone where it has a choice
set held_nets [dict create]

# Reset nets
# A register's clear pin carries its domain's synchronized reset. The nearest such net without
# held layers serves as the synchronous clear of a new flop.
proc reset_net {sample_register point} {
  set sample [[find_inst $sample_register] findITerm RESET_B]
  set root_driver [driver_iterm [$sample getNet]]
  set domain_nets {}
  foreach inst [$::block getInsts] {
    foreach pin {RESET_B SET_B} {
      set iterm [$inst findITerm $pin]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        dict set domain_nets [[$iterm getNet] getName] [$iterm getNet]
      }
    }
  }
  set same_domain {}
  dict for {name net} $domain_nets {
    if {[dict exists $::held_nets $name]} {
      continue
    }
    if {[reset_root $net] eq [reset_root [$sample getNet]] && [llength [upper_layers $net]] == 0} {
      lappend same_domain $net
    }
  }
  set net [nearest_net $same_domain $point]
  note [format "  reset of %s: %s, driver at %.1f %.1f um" $sample_register [$net getName] {*}[point_um {*}[net_point $net]]]
  lappend ::changed_nets $net
  return $net
}
proc reset_root {net} {
  while {1} {
    set driver [driver_iterm $net]
    if {$driver eq ""} {
      return [$net getName]
    }
    set inst [$driver getInst]
    if {![is_repeater [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set input [$inst findITerm A]
    set net [$input getNet]
  }
}

# Clock leaves
# A leaf net of the tree that no clock gate feeds. Its driver's size sets its drive limit, as in the
# clock plan.
proc clock_root {net} {
  set gated 0
  while {1} {
    set driver [driver_iterm $net]
    if {$driver eq ""} {
      return [list [$net getName] $gated]
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match *clkp_* $master_name]} {
      set gated 1
      set input [$inst findITerm CLK]
    } elseif {[is_repeater $master_name]} {
      set input [lindex [lmap iterm [$inst getITerms] {
        expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? $iterm : [continue]}
      }] 0]
    } else {
      return [list "" 1]
    }
    set net [$input getNet]
  }
}
lassign [clock_nets] trunk_nets leaf_nets
set leaf_limits [dict create]
foreach {master limit} [dict get $drive_limits leaf] {
  dict set leaf_limits $master $limit
}
proc pick_leaf {clock target} {
  global leaf_nets leaf_limits flop_clock_pf spur_pf_per_um dbu
  set choices {}
  foreach net $leaf_nets {
    lassign [clock_root $net] root gated
    if {$root ne $clock || $gated} {
      continue
    }
    set driver [driver_iterm $net]
    set master_name [[[$driver getInst] getMaster] getName]
    if {![dict exists $leaf_limits $master_name]} {
      continue
    }
    set sinks [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? [iterm_point $iterm] : [continue]}}]
    lappend choices [list $net [distance [centroid $sinks] $target] $sinks $master_name]
  }
  foreach choice [lsort -integer -index 1 $choices] {
    lassign $choice net gap sinks master_name
    set group [free_group [centroid $sinks] {flop}]
    set clock_pin [iterm_point [[dict get $::groups $group flop] findITerm CLK]]
    set spur [tcl::mathfunc::min {*}[lmap sink $sinks {distance $sink $clock_pin}]]
    set load [net_load_pf $net]
    set after [expr {$load + $flop_clock_pf + $spur / double($dbu) * $spur_pf_per_um}]
    set limit [dict get $leaf_limits $master_name]
    if {$after > $limit} {
      note [format "  leaf %s (%s) passed over: %.4f pF routed, %.4f pF with a %.1f um spur, limit %.3f" \
        [$net getName] $master_name $load $after [expr {$spur / double($dbu)}] $limit]
      continue
    }
    set upper [upper_layers $net]
    if {[llength $upper] > 0} {
      note "  leaf [$net getName] passed over: wired on $upper"
      continue
    }
    note [format "  leaf %s (%s): %.4f pF routed, %.4f pF estimated with the flop of %s and a %.1f um spur, limit %.3f pF" \
      [$net getName] $master_name $load $after $group [expr {$spur / double($dbu)}] $limit]
    lappend ::changed_nets $net
    return [list $net $group $load]
  }
  error "no leaf of $clock near [point_um {*}$target] can take another flop"
}

# Connections
proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  $net setSigType SIGNAL
  lappend ::changed_nets $net
  return $net
}
# Nets that the repairs were told to leave alone keep that mark
proc join_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    lappend ::changed_nets $old
    set keep [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $keep
  }
  set keep [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $keep
}
proc output_net {inst pin name} {
  set net [new_net $name]
  join_pin $inst $pin $net
  return $net
}

# Repeaters
# A long net starts at the buffer nearest its source's group, since spare logic cells and flops
# drive weakly. From there each step goes to a free repeater within repeater_step_um (Manhattan)
# that brings the net nearer its end, the one nearest the end and the straight line to it, until
# the end is within that reach.
proc repeat_net {net name source_group to} {
  set from [group_point $source_group]
  if {[distance $from $to] <= $::weak_reach_um * $::dbu} {
    return $net
  }
  set step 0
  set source $net
  set last_group $source_group
  set driver [[driver_iterm $net] getInst]
  if {![is_repeater [[$driver getMaster] getName]]} {
    set last_group [nearest_repeater $from $source_group]
    set source [buffer $last_group $source "${name}_[incr step]"]
  }
  set here [group_point $last_group]
  set step_reach [expr {$::repeater_step_um * $::dbu}]
  while {[distance $here $to] > $step_reach} {
    # Where the groups leave a gap wider than a step, the step is as short as the gap allows
    set best ""
    set reach $step_reach
    while {$best eq ""} {
      dict for {group where} $::group_points {
        if {$group eq $last_group || [distance $where $here] > $reach || ![repeater_free $group]
            || [distance $where $to] >= [distance $here $to]} {
          continue
        }
        set score [expr {[distance $where $to] + 2.0 * [off_line $where $from $to]}]
        if {$best eq "" || $score < [lindex $best 1]} {
          set best [list $group $score]
        }
      }
      set reach [expr {$reach + 10 * $::dbu}]
    }
    set last_group [lindex $best 0]
    set previous $here
    set here [group_point $last_group]
    set source [buffer $last_group $source "${name}_[incr step]"]
    note [format "  repeater in %s at %.1f %.1f um, %.0f um on" $last_group {*}[point_um {*}$here] \
      [expr {[distance $here $previous] / double($::dbu)}]]
  }
  return $source
}

