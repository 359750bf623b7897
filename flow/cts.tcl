# Reset and scan enable trees, clock trees, timing repair at the slow and fast corners

set corner_timing 1
source [file join [file dirname [info script]] load.tcl]
open_stage detail_place

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Reset and test trees
# The buffers and inverters behind each wide net are taken out and its sinks regrouped under a tree
# built from clusters of nearby pins, because placement repair strung the core reset into a chain
# some fifteen buffers deep.
proc repeater_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![is_repeater [[[$driver getInst] getMaster] getName]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  error "Repeater chain behind [$net getName] is deeper than 64"
}

# Repeaters behind a net and the pins they reach, with the inversions on the way
proc repeater_network {root} {
  set repeaters {}
  set sinks {}
  set pending [list [list $root 0]]
  while {[llength $pending] > 0} {
    lassign [lindex $pending 0] net inverted
    set pending [lrange $pending 1 end]
    if {$net ne $root && [llength [$net getBTerms]] > 0} {
      error "Repeater net [$net getName] reaches a port"
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if {[is_repeater $master_name]} {
        lappend repeaters $inst
        set parity [expr {[string match *inv* $master_name] ? !$inverted : $inverted}]
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [list [$output getNet] $parity]
          }
        }
      } else {
        lappend sinks [list $iterm $inverted]
      }
    }
  }
  return [list $repeaters $sinks]
}

proc split_items {items limit span} {
  set xs [lsort -integer [lmap item $items {lindex $item 1}]]
  set ys [lsort -integer [lmap item $items {lindex $item 2}]]
  set width [expr {[lindex $xs end] - [lindex $xs 0]}]
  set height [expr {[lindex $ys end] - [lindex $ys 0]}]
  if {[llength $items] <= $limit && max($width, $height) <= $span} {
    return [list $items]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_items [lrange $sorted 0 [expr {$half - 1}]] $limit $span] \
                 [split_items [lrange $sorted $half end] $limit $span]]
}

proc add_repeater {master_name name x y input_net} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block "${name}_net"]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $net
    } elseif {[$iterm getSigType] ni {POWER GROUND}} {
      $iterm connect $input_net
    }
  }
  return [list $inst $net]
}

# Levels from the sinks up, each branch level over twice the span of the one below, with the single
# top buffer on the parent net. Above the first branch level the nets span 500 um or more, so those
# levels take fewer branches and a stronger buffer.
proc build_spread_tree {parent sinks prefix} {
  global spread_leaf_fanout spread_leaf_span spread_branch_fanout spread_branch_span
  global spread_leaf_buffer spread_branch_buffer spread_top_fanout spread_top_buffer dbu
  set items {}
  foreach iterm $sinks {
    set box [[$iterm getInst] getBBox]
    lappend items [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set limit $spread_leaf_fanout
  set span [expr {round($spread_leaf_span * $dbu)}]
  set master $spread_leaf_buffer
  set level 0
  set count 0
  while {[llength $items] > 1 || $level == 0} {
    set next {}
    foreach group [split_items $items $limit $span] {
      set x [expr {round([::tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / double([llength $group]))}]
      set y [expr {round([::tcl::mathop::+ {*}[lmap item $group {lindex $item 2}]] / double([llength $group]))}]
      lassign [add_repeater $master "${prefix}_${level}_$count" $x $y $parent] inst net
      lappend ::spread_cells [$inst getName]
      lappend ::spread_nets [$net getName]
      incr count
      foreach item $group {
        [lindex $item 0] connect $net
      }
      lappend next [list [$inst findITerm A] $x $y]
    }
    puts "Tree $prefix level $level: [llength $next] buffers over [llength $items] loads"
    set items $next
    set span [expr {round($spread_branch_span * $dbu * (1 << $level))}]
    if {$level == 0} {
      set limit $spread_branch_fanout
      set master $spread_branch_buffer
    } else {
      set limit $spread_top_fanout
      set master $spread_top_buffer
    }
    incr level
  }

  # A tree on a port's net gets a top buffer beside the pin as well, so that the wire from the pin
  # to the tree hangs on a strong driver. Left to the repairs, scan_mode's 800 um from the pin got a
  # buf_4, which reached 0.77 ns of slew at sign-off (spare-1).
  set bterms [$parent getBTerms]
  if {[llength $bterms] == 1} {
    set pin [[lindex [[lindex $bterms 0] getBPins] 0] getBBox]
    set core [[ord::get_db_block] getCoreArea]
    set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax])}]
    set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax])}]
    lassign [add_repeater $spread_top_buffer "${prefix}_port" $x $y $parent] inst net
    lappend ::spread_cells [$inst getName]
    lappend ::spread_nets [$net getName]
    set top_input [lindex $items 0 0]
    $top_input disconnect
    $top_input connect $net
  }
}

proc rebuild_as_tree {root prefix} {
  lassign [repeater_network $root] repeaters sinks
  set old_nets [dict create]
  foreach inst $repeaters {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        dict set old_nets [[$iterm getNet] getName] [$iterm getNet]
      }
    }
  }
  set even {}
  set odd {}
  foreach sink $sinks {
    lassign $sink iterm inverted
    $iterm disconnect
    if {$inverted} {
      lappend odd $iterm
    } else {
      lappend even $iterm
    }
  }
  foreach inst $repeaters {
    odb::dbInst_destroy $inst
  }
  dict for {name net} $old_nets {
    odb::dbNet_destroy $net
  }
  puts "Tree $prefix: [llength $repeaters] repeaters removed, [llength $even] sinks, [llength $odd] inverted sinks"
  if {[llength $even] > 0} {
    build_spread_tree $root $even $prefix
  }
  if {[llength $odd] > 0} {
    set box [[[lindex $odd 0] getInst] getBBox]
    lassign [add_repeater sky130_fd_sc_hd__inv_8 "${prefix}_invert" [$box xMin] [$box yMin] $root] inst net
    lappend ::spread_cells [$inst getName]
    lappend ::spread_nets [$net getName]
    build_spread_tree $net $odd "${prefix}_inverted"
  }
}

# Clock gates by location
# The copies go in before the scan enable tree is built, so that their test enable pins join it.
source [file join [file dirname [info script]] clock_plan.tcl]
split_clock_gates $clock_gate_fanout $clock_gate_span

# Tree roots
# The test ports, and each net that feeds the asynchronous set and reset pins of many flops. The
# repairs leave the test ports unbuffered, since they are constant under the functional constraints.
set roots [dict create [[$block findBTerm $scan_enable_port] getNet] scan_enable_tree \
  [[$block findBTerm $scan_mode_port] getNet] scan_mode_tree]
set reset_roots [dict create]
foreach inst [$block getInsts] {
  foreach pin {RESET_B SET_B} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      dict incr reset_roots [repeater_root [$iterm getNet]]
    }
  }
}
set index 0
dict for {net count} $reset_roots {
  if {$count >= $spread_tree_min_sinks} {
    dict set roots $net reset_tree_$index
    incr index
  }
}
set spread_cells {}
set spread_nets {}
dict for {net prefix} $roots {
  rebuild_as_tree $net $prefix
}

# The repairs would merge and restring the tree buffers, and with the scan enable constant under
# the functional constraints nothing would mend its slew again.
set_dont_touch [get_cells $spread_cells]
set_dont_touch [get_nets $spread_nets]

# Port buffers
# buffer_ports leaves out the inputs under case analysis, which drive their trees. It also leaves
# out an input that drives a lone buffer, and the timing repairs below remove a placement repair
# buffer there, which left reg_rst_n meeting logic with no buffer. Such buffers are taken out first.
set port_repeaters {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [llength [$net getITerms]] != 1} {
    continue
  }
  set inst [[lindex [$net getITerms] 0] getInst]
  if {[string match "sky130_fd_sc_hd__buf_*" [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
    lappend port_repeaters [$inst getName]
  }
}
puts "Repair buffers on input ports: [llength $port_repeaters]"
if {[llength $port_repeaters] > 0} {
  remove_buffers {*}$port_repeaters
}
buffer_ports -inputs -outputs
global_connect
set_placement_padding -global -left $cell_padding -right $cell_padding
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement

# Clock trees
# Planned from the placed pins by clock_plan.tcl, with no tree builder, and kept as built
set trunk_cells {}
set trunk_nets {}
set tap_nets {}
set branch_taps {}
set macro_taps {}
set sized_drivers {}
build_trunk clk $clock_trunk_branching clk_trunk $clock_trunk_segment
build_trunk reg_clk $reg_clock_trunk_branching reg_clk_trunk $clock_trunk_segment
global_connect
# Room beside each trunk cell for its pins' way up to met4
set_placement_padding -instances [get_cells [lmap inst $trunk_cells {$inst getName}]] \
  -left $trunk_cell_padding -right $trunk_cell_padding
detailed_placement

# Drive by load
# The trunk layers are priced at the capacitance of a double-width wire, and signals keep the
# estimate of met1.
set_propagated_clock [all_clocks]
foreach {layer resistance capacitance} $trunk_layer_rc {
  set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
}
estimate_parasitics -placement
size_clock_drivers
global_connect
set_placement_padding -instances [get_cells [lmap inst $trunk_cells {$inst getName}]] \
  -left $trunk_cell_padding -right $trunk_cell_padding
detailed_placement
report_trunk_nets [file join $::env(FLOW_DIR) reports cts.trunk_plan.rpt]
create_ndr -name $clock_trunk_rule -width $clock_trunk_width -spacing $clock_trunk_spacing

# Tap balance
foreach round {1 2} {
  estimate_parasitics -placement
  balance_taps $tap_delay_cells $tap_stage_delay
  global_connect
  detailed_placement
}
set_dont_touch [get_cells [lmap inst $trunk_cells {$inst getName}]]
set_dont_touch [get_nets [lmap net $trunk_nets {$net getName}]]
estimate_parasitics -placement
report_tap_arrivals

# Propagated clocks, and the port budgets measured from the built trees
set ::clock_tree_built 1
read_stage_constraints
set_layer_ranges

puts "Clock trunks: [keep_clock_trunks]"

# Timing repair
estimate_parasitics -placement
repair_design -slew_margin $repair_slew_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin {*}[hold_repair_options]
detailed_placement
optimize_mirroring
check_placement -verbose

check_supply_pins
save_stage cts
report_stage_timing cts
report_clock_skew > [file join $::env(FLOW_DIR) reports cts.skew.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > [file join $::env(FLOW_DIR) reports cts.electrical.rpt]
