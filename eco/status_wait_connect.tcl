# Release 2.2: the status sender's wait after a core reset, mapped onto spare cells of release 2.1

source [file join [file dirname [info script]] spares.tcl]

# Release 2.1's change
# Its spare cells stay as they are, and its routed nets are left out wherever there is a choice.
set listing [open [file join $::env(BASE_FLOW_DIR) used_spares.txt]]
foreach name [split [string trim [read $listing]] \n] {
  dict set used $name 1
}
close $listing
set listing [open [file join $::env(BASE_FLOW_DIR) changed_nets.txt]]
foreach name [split [string trim [read $listing]] \n] {
  dict set held_nets $name 1
}
close $listing
note "Release 2.1: [dict size $used] spare cells used, [dict size $held_nets] nets routed"

# Acknowledge synchronizer
# The hold goes between the second flop and its net, so the request's next state and the status
# load, which both read that net, are held together and keep their drivers.
set synced_flop [find_inst u_regs.u_status_acknowledge_sync.stage2]
set synced_pin [$synced_flop findITerm Q]
set seen_net [$synced_pin getNet]
if {[dict exists $held_nets [$seen_net getName]]} {
  error "the synchronizer's net [$seen_net getName] was routed by release 2.1"
}
set sender_point [iterm_point $synced_pin]
note [format "Acknowledge synchronizer: %s at %.1f %.1f um, net %s with %d loads" [$synced_flop getName] \
  {*}[point_um {*}$sender_point] [$seen_net getName] [expr {[llength [$seen_net getITerms]] - 1}]]

# Clock leaves
# Each counter flop takes the leaf of clk whose nearest sink is closest to its clock pin, among
# those whose routed load plus the flop and its spur stays within the clock plan's limit.
lassign [clock_nets] trunk_nets leaf_nets
set leaf_limits [dict create]
foreach {master limit} [dict get $drive_limits leaf] {
  dict set leaf_limits $master $limit
}
set chosen_leaves {}
set leaf_added [dict create]
proc leaf_for_group {clock group} {
  global leaf_nets leaf_limits flop_clock_pf spur_pf_per_um dbu
  set clock_pin [iterm_point [[dict get $::groups $group flop] findITerm CLK]]
  set choices {}
  foreach net $::clk_leaves {
    set master_name [[[[driver_iterm $net] getInst] getMaster] getName]
    if {![dict exists $leaf_limits $master_name]} {
      continue
    }
    set sinks [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? [iterm_point $iterm] : [continue]}}]
    set spur [tcl::mathfunc::min {*}[lmap sink $sinks {distance $sink $clock_pin}]]
    lappend choices [list $net $spur $master_name]
  }
  foreach choice [lsort -integer -index 1 $choices] {
    lassign $choice net spur master_name
    set spur_um [expr {$spur / double($dbu)}]
    if {$spur_um > $::counter_spur_um} {
      break
    }
    if {[dict exists $::held_nets [$net getName]]} {
      note [format "  leaf %s passed over: routed by release 2.1 (%.1f um spur)" [$net getName] $spur_um]
      continue
    }
    set load [net_load_pf $net]
    set added [expr {[dict exists $::leaf_added $net] ? [dict get $::leaf_added $net] : 0.0}]
    set after [expr {$load + $added + $flop_clock_pf + $spur_um * $spur_pf_per_um}]
    set limit [dict get $leaf_limits $master_name]
    if {$after > $limit} {
      note [format "  leaf %s (%s) passed over: %.4f pF routed, %.4f pF with a %.1f um spur, limit %.3f" \
        [$net getName] $master_name $load $after $spur_um $limit]
      continue
    }
    set upper [upper_layers $net]
    if {[llength $upper] > 0} {
      note "  leaf [$net getName] passed over: wired on $upper"
      continue
    }
    note [format "  leaf %s (%s): %.4f pF routed, %.4f pF estimated with the flop of %s and a %.1f um spur, limit %.3f pF" \
      [$net getName] $master_name $load $after $group $spur_um $limit]
    lappend ::changed_nets $net
    if {![dict exists $::leaf_added $net]} {
      lappend ::chosen_leaves [list $net $load]
    }
    dict set ::leaf_added $net [expr {$after - $load}]
    return $net
  }
  error "no leaf of $clock near $group can take another flop"
}

# Counter groups
# A counter flop needs a leaf of clk with room for it within counter_spur_um of its clock pin. The
# wait bit and the hold take the group nearest the synchronizer that has one. The four counter bits
# take the groups whose chain, from bit 0 to the wait bit, is shortest: each group holds its bit,
# the exclusive-OR and the carry, and drives the carry to the next group from an inverter.
set done_roles {flop andor mux}
set bit_roles {flop mux andor inv0 inv1 nand0}
set first_roles {flop andor inv0 buf}
proc roles_free {group roles} {
  foreach role $roles {
    if {[dict exists $::used "${group}_$role"]} {
      return 0
    }
  }
  return 1
}
proc has_leaf {group} {
  global leaf_nets leaf_limits flop_clock_pf spur_pf_per_um dbu counter_spur_um
  set clock_pin [iterm_point [[dict get $::groups $group flop] findITerm CLK]]
  foreach net $::clk_leaves {
    if {[dict exists $::held_nets [$net getName]]} {
      continue
    }
    set spur [expr {[tcl::mathfunc::min {*}[lmap sink [dict get $::leaf_sinks $net] {distance $sink $clock_pin}]] / double($dbu)}]
    if {$spur > $counter_spur_um} {
      continue
    }
    set after [expr {[dict get $::leaf_loads $net] + $flop_clock_pf + $spur * $spur_pf_per_um}]
    if {$after <= [dict get $::leaf_room $net]} {
      return 1
    }
  }
  return 0
}
# A counter flop joins a leaf that clocks flops alone. A tap that feeds clock gates, a buffer or a
# macro reaches its sinks one cell earlier than the flops behind them, so a flop on it would see
# the clock about 0.6 ns before its neighbours (run record eco-3).
proc last_level {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![regexp {__[a-z]*df[a-z]*_[0-9]+$} [[[$iterm getInst] getMaster] getName]]} {
      return 0
    }
  }
  return 1
}
set clk_leaves {}
foreach net $leaf_nets {
  lassign [clock_root $net] root gated
  set master_name [[[[driver_iterm $net] getInst] getMaster] getName]
  if {$root ne "clk" || $gated || ![dict exists $leaf_limits $master_name] || [llength [upper_layers $net]] > 0
      || ![last_level $net]} {
    continue
  }
  lappend clk_leaves $net
  dict set leaf_sinks $net [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? [iterm_point $iterm] : [continue]}}]
  dict set leaf_loads $net [net_load_pf $net]
  dict set leaf_room $net [dict get $leaf_limits $master_name]
}

set done_group ""
dict for {group where} $group_points {
  if {![roles_free $group $done_roles] || ![has_leaf $group]} {
    continue
  }
  set gap [distance $where $sender_point]
  if {$done_group eq "" || $gap < $done_gap} {
    set done_group $group
    set done_gap $gap
  }
}
if {$done_group eq ""} {
  error "no free group with a clock leaf can take the wait bit"
}
note [format "Wait bit and hold in %s, %.0f um from the synchronizer" $done_group [expr {$done_gap / double($dbu)}]]

set reach [expr {$counter_reach_um * $dbu}]
set bit_choices {}
set first_choices {}
dict for {group where} $group_points {
  if {$group eq $done_group || [distance $where [group_point $done_group]] > $reach || ![has_leaf $group]} {
    continue
  }
  if {[roles_free $group $bit_roles]} {
    lappend bit_choices $group
  }
  if {[roles_free $group $first_roles]} {
    lappend first_choices $group
  }
}
set best ""
foreach bit3 $bit_choices {
  set length3 [distance [group_point $bit3] [group_point $done_group]]
  foreach bit2 $bit_choices {
    if {$bit2 eq $bit3} {
      continue
    }
    set length2 [expr {$length3 + [distance [group_point $bit2] [group_point $bit3]]}]
    if {$best ne "" && $length2 >= [lindex $best 0]} {
      continue
    }
    foreach bit1 $bit_choices {
      if {$bit1 in [list $bit3 $bit2]} {
        continue
      }
      set length1 [expr {$length2 + [distance [group_point $bit1] [group_point $bit2]]}]
      if {$best ne "" && $length1 >= [lindex $best 0]} {
        continue
      }
      foreach bit0 $first_choices {
        if {$bit0 in [list $bit3 $bit2 $bit1]} {
          continue
        }
        set length [expr {$length1 + [distance [group_point $bit0] [group_point $bit1]]}]
        if {$best eq "" || $length < [lindex $best 0]} {
          set best [list $length $bit0 $bit1 $bit2 $bit3]
        }
      }
    }
  }
}
if {$best eq ""} {
  error "no chain of four free groups with clock leaves within $counter_reach_um um of $done_group"
}
set bit_groups [lrange $best 1 end]
set next $done_group
foreach bit {3 2 1 0} {
  set group [lindex $bit_groups $bit]
  note [format "Bit %d in %s, %.0f um from %s" $bit $group \
    [expr {[distance [group_point $group] [group_point $next]] / double($dbu)}] $next]
  set next $group
}
note [format "Counter chain: %.0f um" [expr {[lindex $best 0] / double($dbu)}]]

# Core reset
# Every group takes the core reset from the nearest net of its tree, as its synchronous load.
proc core_reset {group} {
  return [reset_net u_regs.status_request [group_point $group]]
}

# Counter bits
# bit 0: next = reset_n & !bit, and its carry is the bit itself
# bit i: next = reset_n & (bit ^ carry), carry out = bit & carry
note "Clock leaves"
set carry ""
set carry_group ""
foreach bit {0 1 2 3} group $bit_groups {
  note "Bit $bit in $group"
  set flop [spare $group flop]
  set bit_net [output_net $flop Q "u_regs.wait_count\\\[$bit\\\]"]
  set bit_low [spare $group inv0]
  join_pin $bit_low A $bit_net
  set bit_low_net [output_net $bit_low Y "eco_wait_count_${bit}_low"]
  set load_gate [spare $group andor]
  if {$bit == 0} {
    join_pin $load_gate A1 $bit_low_net
  } else {
    set carry_in [repeat_net $carry "eco_wait_carry_$bit" $carry_group [group_point $group]]
    set toggle [spare $group mux]
    join_pin $toggle A0 $bit_net
    join_pin $toggle A1 $bit_low_net
    join_pin $toggle S $carry_in
    join_pin $load_gate A1 [output_net $toggle X "eco_wait_count_${bit}_toggle"]
    set carry_gate [spare $group nand0]
    join_pin $carry_gate A $bit_net
    join_pin $carry_gate B $carry_in
    set carry_low [output_net $carry_gate Y "eco_wait_carry_[expr {$bit + 1}]_low"]
    set carry_driver [spare $group inv1]
    join_pin $carry_driver A $carry_low
  }
  join_pin $load_gate A2 [core_reset $group]
  join_pin $flop D [output_net $load_gate X "eco_wait_count_${bit}_next"]
  join_pin $flop CLK [leaf_for_group clk $group]
  if {$bit == 0} {
    set carry $bit_net
  } else {
    set carry [output_net $carry_driver Y "eco_wait_carry_[expr {$bit + 1}]"]
  }
  set carry_group $group
}

# Wait bit
# next = reset_n & (done | carry)
note "Wait bit in $done_group"
set done_flop [spare $done_group flop]
set done [output_net $done_flop Q u_regs.wait_done]
set done_gate [spare $done_group andor]
set done_reset [core_reset $done_group]
join_pin $done_gate A1 $done
join_pin $done_gate A2 $done_reset
join_pin $done_gate B1 [repeat_net $carry eco_wait_carry_4 $carry_group [group_point $done_group]]
join_pin $done_gate B2 $done_reset
join_pin $done_flop D [output_net $done_gate X eco_wait_done_next]
join_pin $done_flop CLK [leaf_for_group clk $done_group]

# Hold
# seen = done ? synchronized : 1, from the group's tie cell
note "Hold in $done_group"
set hold [spare $done_group mux]
set tie [dict get $groups $done_group tie]
$tie setDoNotTouch 0
dict set used [$tie getName] 1
set high [output_net $tie HI eco_wait_hold_high]
join_pin $hold A0 $high
join_pin $hold S $done
set synced [new_net u_regs.status_acknowledge_synced]
join_pin $synced_flop Q $synced
join_pin $hold A1 $synced
join_pin $hold X $seen_net

# Changed nets lose their wires and are routed again in the next stage. Of release 2.1's nets only
# the tie nets of groups that both changes use may be among them, since a spare input that the
# change joins leaves its group's tie net.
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
  if {[dict exists $held_nets $name]} {
    if {![string match "${spare_prefix}*_tie_lo" $name]} {
      error "changed net $name was routed by release 2.1"
    }
    note "  $name, routed by release 2.1 too, routed again with [llength [$net getITerms]] pins"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts $listing $name
}
close $listing
note "Changed nets: [dict size $changed]"
note "Used spare cells: [dict size $used], release 2.1's included"
set listing [open [file join $::env(FLOW_DIR) used_spares.txt] w]
foreach name [lsort [dict keys $used]] {
  puts $listing $name
}
close $listing
set listing [open [file join $::env(FLOW_DIR) leaves.txt] w]
foreach leaf $chosen_leaves {
  lassign $leaf net load
  puts $listing [format "%s %.4f" [$net getName] $load]
}
close $listing
close $report_file

write_db [file join $::env(FLOW_DIR) eco_connect.odb]
write_def [file join $::env(FLOW_DIR) eco_connect.def]
