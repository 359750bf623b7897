# Release 2.1: FLOOR_HIT and ID version 3 mapped onto release 2.0's spare cells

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
set listing [open $::env(ECO_NETS)]
foreach line [split [read $listing] \n] {
  if {[llength $line] == 3} {
    lassign $line signal name polarity
    dict lappend found $signal [list $name [expr {$polarity eq "inverted" ? "true" : "false"}]]
  }
}
close $listing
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

# Places of the logic that each new flop serves
set hit_point [iterm_point [[find_inst u_select.out_data\[8\]] findITerm D]]
set bus_flops {}
foreach inst [$block getInsts] {
  if {[string match "u_regs.status_bus_*" [$inst getName]]} {
    lappend bus_flops [iterm_point [$inst findITerm CLK]]
  }
}
set bus_point [centroid $bus_flops]
set copy_point [iterm_point [[find_inst u_regs.reg_rdata\[2\]] findITerm D]]
set id_point [iterm_point [[find_inst u_regs.reg_rdata\[4\]] findITerm D]]

note "Clock leaves"
lassign [pick_leaf clk $hit_point] hit_leaf hit_group hit_leaf_load
dict set used "${hit_group}_flop" 0
lassign [pick_leaf clk $bus_point] bus_leaf bus_group bus_leaf_load
dict set used "${bus_group}_flop" 0
lassign [pick_leaf reg_clk $copy_point] copy_leaf copy_group copy_leaf_load
dict set used "${copy_group}_flop" 0
set chosen_leaves [list $hit_leaf $bus_leaf $copy_leaf]
foreach group [list $hit_group $bus_group $copy_group] {
  dict unset used "${group}_flop"
}

# The cells of each group are taken first for its own logic, local signals next, and the long
# nets between the groups last, so that these find the repeaters that are left.
set hit_flop [spare $hit_group flop]
set hit_gate [spare $hit_group andor]
set hit_clear [spare $hit_group mux]
set hit [output_net $hit_flop Q u_regs.floor_hit]
set bus_flop [spare $bus_group flop]
set bus_select [spare $bus_group mux]
set bus [output_net $bus_flop Q u_regs.status_bus_floor_hit]
set copy_flop [spare $copy_group flop]
set copy_gate [spare $copy_group andor]
set copy_clear [spare $copy_group mux]
set read_gate [spare $copy_group nor0]
set status_gate [spare $copy_group nand0]
set copy [output_net $copy_flop Q u_regs.copy_floor_hit]

# Register side bit
# status_read = read_access & word == STATUS
# next = reset_n & (take & bus | copy & !status_read)
note "Register side bit in $copy_group"
set take [tap status_take false $copy_group]
set no_read_access [tap read_access true $copy_group]
set no_status_word [tap word_status true $copy_group]
set copy_reset [reset_net u_regs.copy_order_error [group_point $copy_group]]
join_pin $read_gate A $no_read_access
join_pin $read_gate B $no_status_word
set status_read [output_net $read_gate Y eco_status_read]
set no_status_read [invert $copy_group $status_read eco_no_status_read]
join_pin $copy_gate A1 $take
join_pin $copy_gate A2 [repeat_net $bus eco_status_bus_floor_hit_copy $bus_group [group_point $copy_group]]
join_pin $copy_gate B1 $copy
join_pin $copy_gate B2 $no_status_read
set copy_next [output_net $copy_gate X eco_copy_floor_hit_next]
join_pin $copy_clear A1 $copy_next
join_pin $copy_clear S $copy_reset
set copy_data [output_net $copy_clear X eco_copy_floor_hit_data]
join_pin $copy_flop D $copy_data
join_pin $copy_flop CLK $copy_leaf

# Read data bits
# Each read data flop takes its D from a NAND gate whose output net runs on the held layers, so
# the new term goes in at one of the gate's inputs: NAND(a, b, c & !t) = NAND(a, b, c) | t.
proc nand_input {register role} {
  set data [[[find_inst $register] findITerm D] getNet]
  set gate [[driver_iterm $data] getInst]
  set master_name [[$gate getMaster] getName]
  if {![regexp {__nand[234]_[0-9]+$} $master_name]} {
    error "the D input of $register comes from $master_name, not from a NAND gate"
  }
  set best ""
  foreach iterm [$gate getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [llength [upper_layers [$iterm getNet]]] > 0} {
      continue
    }
    set driver_point [net_point [$iterm getNet]]
    set gap [distance $driver_point [group_point [nearest_free $driver_point [list $role]]]]
    if {$best eq "" || $gap < [lindex $best 1]} {
      set best [list $iterm $gap]
    }
  }
  if {$best eq ""} {
    error "no input of [$gate getName] is free of the held layers"
  }
  set iterm [lindex $best 0]
  note [format "  %s: input %s of %s (%s), net %s, %.1f um from a free %s" $register [[$iterm getMTerm] getName] \
    [$gate getName] $master_name [[$iterm getNet] getName] [expr {[lindex $best 1] / double($::dbu)}] $role]
  return $iterm
}

# reg_rdata[2] takes old | status_read & copy
set rdata2_input [nand_input u_regs.reg_rdata\[2\] andor]
set rdata2_old [$rdata2_input getNet]
join_pin $status_gate A $status_read
join_pin $status_gate B $copy
set status_bit [output_net $status_gate Y eco_status_floor_hit_low]
set rdata2_group [nearest_free [net_point $rdata2_old] {andor}]
note "STATUS bit 2 in $rdata2_group"
set rdata2_gate [spare $rdata2_group andor]
join_pin $rdata2_gate A1 $rdata2_old
join_pin $rdata2_gate A2 [repeat_net $status_bit eco_status_floor_hit_low $copy_group [group_point $rdata2_group]]
join_pin [$rdata2_input getInst] [[$rdata2_input getMTerm] getName] [output_net $rdata2_gate X eco_rdata2_term]

# ID version bit 4
# reg_rdata[4] takes old | id_read
set rdata4_input [nand_input u_regs.reg_rdata\[4\] mux]
set rdata4_old [$rdata4_input getNet]
set id_group [nearest_free [net_point $rdata4_old] {mux}]
note "ID bit 4 in $id_group"
set id_read [tap id_read false $id_group]
set id_gate [spare $id_group mux]
join_pin $id_gate A0 $rdata4_old
join_pin $id_gate S $id_read
join_pin [$rdata4_input getInst] [[$rdata4_input getMTerm] getName] [output_net $id_gate X eco_rdata4_term]

# Status bus bit
# next = status_load ? hit : bus
note "Status bus bit in $bus_group"
set load [tap status_load false $bus_group]
join_pin $bus_select A0 $bus
join_pin $bus_select S $load
set bus_data [output_net $bus_select X eco_status_bus_floor_hit_data]
join_pin $bus_flop D $bus_data
join_pin $bus_flop CLK $bus_leaf

# Core hit bit
# next = reset_n & (out_load & word_below | hit & !status_load)
note "Core hit bit in $hit_group"
set word_below [tap word_below false $hit_group]
set out_load [tap out_load false $hit_group]
set hit_reset [reset_net u_select.out_data\[8\] [group_point $hit_group]]
join_pin $hit_gate A1 $out_load
join_pin $hit_gate A2 $word_below
join_pin $hit_gate B1 $hit
set hit_next [output_net $hit_gate X eco_floor_hit_next]
join_pin $hit_clear A1 $hit_next
join_pin $hit_clear S $hit_reset
set hit_data [output_net $hit_clear X eco_floor_hit_data]
join_pin $hit_flop D $hit_data
join_pin $hit_flop CLK $hit_leaf

# Long nets between the core and the register file
# The inverted status load comes from the bus bit's own tap, so that no driver of the register
# file takes a second long wire.
note "Status load to $hit_group"
set load_driver [[driver_iterm $load] getInst]
set load_input [[$load_driver findITerm A] getNet]
set load_group [regsub {_[a-z0-9]+$} [$load_driver getName] ""]
if {[string match ${spare_prefix}*_inv1 [$load_driver getName]]} {
  set no_load $load_input
  note "    [$no_load getName], inside the pair of $load_group, carries the inverted load"
} else {
  set load_group [nearest_free [net_point $load] {inv0 inv1 nor1 nor0 nand1 nand0}]
  set no_load [invert $load_group $load eco_status_load_low]
}
join_pin $hit_gate B2 [repeat_net $no_load eco_floor_hit_no_load $load_group [group_point $hit_group]]
note "Hit bit to $bus_group"
join_pin $bus_select A1 [repeat_net $hit eco_floor_hit_bus $hit_group [group_point $bus_group]]

# Changed nets lose their wires and are routed again in the next stage
set changed [dict create]
foreach net $changed_nets {
  dict set changed [$net getName] $net
}
set listing [open [file join $::env(FLOW_DIR) changed_nets.txt] w]
dict for {name net} $changed {
  set upper [upper_layers $net]
  if {[llength $upper] > 0} {
    error "changed net $name is wired on $upper"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts $listing $name
}
close $listing
note "Changed nets: [dict size $changed]"
note "Used spare cells: [dict size $used]"
set listing [open [file join $::env(FLOW_DIR) used_spares.txt] w]
foreach name [lsort [dict keys $used]] {
  puts $listing $name
}
close $listing
set listing [open [file join $::env(FLOW_DIR) leaves.txt] w]
foreach net $chosen_leaves load [list $hit_leaf_load $bus_leaf_load $copy_leaf_load] {
  puts $listing [format "%s %.4f" [$net getName] $load]
}
close $listing
close $report_file

write_db [file join $::env(FLOW_DIR) eco_connect.odb]
write_def [file join $::env(FLOW_DIR) eco_connect.def]
