# Release 2.1: FLOOR_HIT and ID version 3 mapped onto release 2.0's spare cells

source [file join [file dirname [info script]] spares.tcl]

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
