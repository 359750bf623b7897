# Clock gates by location and planned clock trunks, sourced by the clock tree stage

# Pin positions
proc pin_point {iterm} {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    set box [$iterm getBBox]
  } else {
    set box [$inst getBBox]
  }
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc centroid {items} {
  set count [llength $items]
  set x [expr {round([::tcl::mathop::+ 0 {*}[lmap item $items {lindex $item 1}]] / double($count))}]
  set y [expr {round([::tcl::mathop::+ 0 {*}[lmap item $items {lindex $item 2}]] / double($count))}]
  return [list $x $y]
}

# Halves of a pin list, cut at the median across its longer side
proc bisect {items} {
  set xs [lsort -integer [lmap item $items {lindex $item 1}]]
  set ys [lsort -integer [lmap item $items {lindex $item 2}]]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
  set sorted [lsort -integer -index $axis $items]
  set half [expr {[llength $sorted] / 2}]
  return [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]
}

proc new_clock_cell {master_name name x y} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "No cell $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  return $inst
}

# Clock gates by location
# Placement spreads the registers of one enable over up to 650 um. They are cut into groups of at
# most fanout registers within span_um, the gate moves to the centre of the first group, and a
# copy with the gate's clock, enable and test enable goes to the centre of each other group.
# Gates and copies take the drive of four, because a copy drives its registers without a buffer.
proc split_clock_gates {fanout span_um} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set span [expr {round($span_um * $dbu)}]
  set gates {}
  foreach inst [$block getInsts] {
    if {[string match *__sdlclkp_* [[$inst getMaster] getName]]} {
      lappend gates $inst
    }
  }
  set copies 0
  foreach gate $gates {
    set output [[$gate findITerm GCLK] getNet]
    if {$output eq "NULL"} {
      continue
    }
    set items {}
    foreach iterm [$output getITerms] {
      if {![$iterm isOutputSignal]} {
        lappend items [list $iterm {*}[pin_point $iterm]]
      }
    }
    if {[llength $items] == 0} {
      continue
    }
    set groups [split_items $items $fanout $span]
    $gate swapMaster [[ord::get_db] findMaster $::clock_gate_cell]
    set master [$gate getMaster]
    set inputs {}
    foreach pin {CLK GATE SCE} {
      lappend inputs $pin [[$gate findITerm $pin] getNet]
    }
    set index 0
    foreach group $groups {
      lassign [centroid $group] x y
      if {$index == 0} {
        set inst $gate
        set net $output
        $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
      } else {
        set inst [new_clock_cell [$master getName] "[$gate getName]_copy$index" $x $y]
        set net [odb::dbNet_create $block "[$output getName]_copy$index"]
        $net setSigType CLOCK
        foreach {pin input} $inputs {
          [$inst findITerm $pin] connect $input
        }
        [$inst findITerm GCLK] connect $net
        foreach item $group {
          set iterm [lindex $item 0]
          $iterm disconnect
          $iterm connect $net
        }
        incr copies
      }
      incr index
    }
  }
  puts "Clock gates: [llength $gates] in the netlist, $copies copies by location"
}

# Planned trunk
# A clock's pins are cut into regions of equal pin count, by halves across the longer side, as
# the branching list gives (2 halves the pins, 8 cuts them three times). Each branch point lies at
# the centroid of its children and has one buffer for each child, and each region has one or more
# taps at its centre. Repeaters break any segment longer than the segment budget.
proc split_by {items count} {
  set groups [list $items]
  while {[llength $groups] < $count} {
    set next {}
    foreach group $groups {
      lappend next {*}[bisect $group]
    }
    set groups $next
  }
  return $groups
}

# Region taps
# The taps and leaf buffers of a region sit at its centre, so that the trunk ends there and the
# wires out to the registers are leaves. A tap drives at most tap_fanout clock gates or leaf
# buffers within tap_span, so a large region gets several taps.
proc region_node {items prefix} {
  global trunk_buffer leaf_buffer leaf_fanout leaf_span tap_fanout tap_span trunk_cells tap_nets
  global macro_reach macro_segment
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  lassign [centroid $items] x y
  # Tap loads: clock gates, feeds of far macro clock pins, and leaf buffers for the rest
  set loads {}
  set free {}
  set macro_index 0
  foreach item $items {
    lassign $item iterm pin_x pin_y
    set master [[$iterm getInst] getMaster]
    if {[string match *__sdlclkp_* [$master getName]]} {
      lappend loads $item
    } elseif {[$master isBlock] && abs($pin_x - $x) + abs($pin_y - $y) > round($macro_reach * $dbu)} {
      # A macro's write-port clock pin lies at its outer corner, up to a millimetre from the
      # region's centre, so it gets a buffer of its own beside it, fed by repeaters. Their
      # segments are shorter, since the way to the corner runs round the macro.
      set name "${prefix}_macro$macro_index"
      set buffer [new_clock_cell $leaf_buffer $name $pin_x $pin_y]
      set buffer_net [odb::dbNet_create $block "${name}_net"]
      $buffer_net setSigType CLOCK
      [$buffer findITerm X] connect $buffer_net
      $iterm connect $buffer_net
      lappend trunk_cells $buffer
      set feed [repeat_segment [list [$buffer findITerm A]] $pin_x $pin_y $x $y $name $macro_segment]
      lappend loads [list [lindex $feed 0] $x $y]
      incr macro_index
    } else {
      lappend free $item
    }
  }
  set index 0
  set clusters [expr {[llength $free] > 0 ? [split_items $free $leaf_fanout [expr {round($leaf_span * $dbu)}]] : {}}]
  foreach group $clusters {
    set leaf [new_clock_cell $leaf_buffer "${prefix}_leaf$index" $x $y]
    set leaf_net [odb::dbNet_create $block "${prefix}_leaf${index}_net"]
    $leaf_net setSigType CLOCK
    [$leaf findITerm X] connect $leaf_net
    foreach item $group {
      [lindex $item 0] connect $leaf_net
    }
    lappend trunk_cells $leaf
    lappend loads [list [$leaf findITerm A] {*}[centroid $group]]
    incr index
  }
  # One tap for each cluster of loads, all fed from the region's branch buffer
  set inputs {}
  set taps {}
  set index 0
  foreach group [split_items $loads $tap_fanout [expr {round($tap_span * $dbu)}]] {
    set tap [new_clock_cell $trunk_buffer "${prefix}_tap$index" $x $y]
    set net [odb::dbNet_create $block "${prefix}_tap${index}_net"]
    $net setSigType CLOCK
    [$tap findITerm X] connect $net
    foreach item $group {
      [lindex $item 0] connect $net
    }
    lappend trunk_cells $tap
    lappend tap_nets $net
    lappend inputs [$tap findITerm A]
    lappend taps $tap
    incr index
  }
  return [list $inputs $x $y $taps]
}

proc trunk_node {items branching prefix} {
  global trunk_buffer trunk_cells trunk_nets branch_taps branch_offset
  set block [ord::get_db_block]
  if {[llength $branching] == 0} {
    return [region_node $items $prefix]
  }
  set children {}
  set index 0
  foreach group [split_by $items [lindex $branching 0]] {
    lappend children [trunk_node $group [lrange $branching 1 end] "$prefix$index"]
    incr index
  }
  set x [expr {round([::tcl::mathop::+ {*}[lmap child $children {lindex $child 1}]] / double([llength $children]))}]
  set y [expr {round([::tcl::mathop::+ {*}[lmap child $children {lindex $child 2}]] / double([llength $children]))}]
  set inputs {}
  set taps {}
  set index 0
  foreach child $children {
    lassign $child loads child_x child_y child_taps
    # Each child's buffer stands a quarter of the way towards it, so that the buffers of one
    # branch point do not crowd each other's pins.
    set buffer_x [expr {round($x + ($child_x - $x) * $branch_offset)}]
    set buffer_y [expr {round($y + ($child_y - $y) * $branch_offset)}]
    set loads [repeat_segment $loads $child_x $child_y $buffer_x $buffer_y "${prefix}_branch$index"]
    set buffer [new_clock_cell $trunk_buffer "${prefix}_branch$index" $buffer_x $buffer_y]
    set net [odb::dbNet_create $block "${prefix}_branch${index}_net"]
    $net setSigType CLOCK
    [$buffer findITerm X] connect $net
    foreach load $loads {
      $load connect $net
    }
    lappend trunk_cells $buffer
    lappend trunk_nets $net
    lappend inputs [$buffer findITerm A]
    lappend branch_taps [list $buffer $child_taps]
    lappend taps {*}$child_taps
    incr index
  }
  return [list $inputs $x $y $taps]
}

# Repeaters from a buffer to the point that it feeds, at most one segment apart. Returns the pins
# that the buffer is to drive.
proc repeat_segment {loads child_x child_y x y prefix {segment_um ""}} {
  global trunk_buffer trunk_cells trunk_nets clock_trunk_segment
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  if {$segment_um eq ""} {
    set segment_um $clock_trunk_segment
  }
  set length [expr {abs($child_x - $x) + abs($child_y - $y)}]
  set count [expr {int(ceil(double($length) / round($segment_um * $dbu)))}]
  for {set index 1} {$index < $count} {incr index} {
    set along [expr {double($count - $index) / $count}]
    set repeater [new_clock_cell $trunk_buffer "${prefix}_repeat$index" \
      [expr {round($x + ($child_x - $x) * $along)}] [expr {round($y + ($child_y - $y) * $along)}]]
    set net [odb::dbNet_create $block "${prefix}_repeat${index}_net"]
    $net setSigType CLOCK
    [$repeater findITerm X] connect $net
    foreach load $loads {
      $load connect $net
    }
    lappend trunk_cells $repeater
    lappend trunk_nets $net
    set loads [list [$repeater findITerm A]]
  }
  return $loads
}

# Trunk of one clock port. A root buffer sits beside the port, and repeaters at most one segment
# apart run in from the port's edge and then east or west to the top branch point.
proc build_trunk {port branching prefix segment_um} {
  global trunk_buffer trunk_cells trunk_nets
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set bterm [$block findBTerm $port]
  set root [$bterm getNet]
  set items {}
  foreach iterm [$root getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend items [list $iterm {*}[pin_point $iterm]]
    }
  }
  foreach item $items {
    [lindex $item 0] disconnect
  }
  lassign [trunk_node $items $branching $prefix] inputs top_x top_y

  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set port_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set port_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set step [expr {round($segment_um * $dbu)}]
  set points {}
  set rise [expr {$top_y - $port_y}]
  set run [expr {$top_x - $port_x}]
  set length [expr {abs($rise) + abs($run)}]
  set count [expr {int(ceil(double($length) / $step))}]
  for {set index 1} {$index < $count} {incr index} {
    set along [expr {$length * $index / $count}]
    if {$along <= abs($rise)} {
      lappend points [list $port_x [expr {$port_y + ($rise < 0 ? -$along : $along)}]]
    } else {
      set across [expr {$along - abs($rise)}]
      lappend points [list [expr {$port_x + ($run < 0 ? -$across : $across)}] $top_y]
    }
  }
  # Repeaters from the top branch point back to the root
  set loads $inputs
  set index [llength $points]
  foreach point [lreverse $points] {
    lassign $point x y
    set repeater [new_clock_cell $trunk_buffer "${prefix}_feed$index" $x $y]
    set net [odb::dbNet_create $block "${prefix}_feed${index}_net"]
    $net setSigType CLOCK
    [$repeater findITerm X] connect $net
    foreach load $loads {
      $load connect $net
    }
    lappend trunk_cells $repeater
    lappend trunk_nets $net
    set loads [list [$repeater findITerm A]]
    incr index -1
  }
  set inward [expr {$port_y < $top_y ? 1 : -1}]
  set root_y [expr {$port_y + $inward * round(20 * $dbu)}]
  set root_buffer [new_clock_cell $trunk_buffer "${prefix}_root" $port_x $root_y]
  set net [odb::dbNet_create $block "${prefix}_root_net"]
  $net setSigType CLOCK
  [$root_buffer findITerm X] connect $net
  foreach load $loads {
    $load connect $net
  }
  [$root_buffer findITerm A] connect $root
  lappend trunk_cells $root_buffer
  lappend trunk_nets $net
  puts [format "Trunk %s: %d sinks, %d regions, %d feed repeaters over %.0f um, top branch at %.0f %.0f um" \
    $port [llength $items] [::tcl::mathop::* {*}$branching] [llength $points] [expr {$length / double($dbu)}] \
    [expr {$top_x / double($dbu)}] [expr {$top_y / double($dbu)}]]
}

# Length and load of each planned trunk net
proc report_trunk_nets {file_name} {
  global trunk_nets tap_nets
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set listing [open $file_name w]
  puts $listing [format "%-36s %6s %10s" net loads hpwl_um]
  set longest 0
  foreach net [concat $trunk_nets $tap_nets] {
    set box [$net getTermBBox]
    set hpwl [expr {([$box dx] + [$box dy]) / double($dbu)}]
    set loads [expr {[llength [$net getITerms]] - 1}]
    puts $listing [format "%-36s %6d %10.1f" [$net getName] $loads $hpwl]
    if {$net in $trunk_nets} {
      set longest [expr {max($longest, $hpwl)}]
    }
  }
  close $listing
  puts [format "Trunk nets: %d, taps: %d, longest trunk segment %.0f um (half perimeter)" \
    [llength $trunk_nets] [llength $tap_nets] $longest]
}

# Register clock pins below a net, through buffers, inverters and clock gates. Macro clock pins
# are left out of the tap balance, since the far ones sit behind repeaters of their own.
proc clock_sink_pins {net} {
  set pins {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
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
            lappend pending [$output getNet]
          }
        }
      } elseif {[string match *clkp_* $master_name]} {
        set output [[$inst findITerm GCLK] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      } elseif {![[$inst getMaster] isBlock]} {
        lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $pins
}

proc pin_arrival {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    error "pin $name not found in the timing network"
  }
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival]} {
    error "no arrival at $name"
  }
  return $arrival
}

# Latency below each tap, from its input to its latest register clock pin
proc tap_latencies {} {
  global tap_nets
  set latencies [dict create]
  foreach net $tap_nets {
    set tap [[driver_of $net] getInst]
    set sinks [clock_sink_pins $net]
    if {[llength $sinks] == 0} {
      continue
    }
    set start [pin_arrival "[$tap getName]/A"]
    set latest $start
    foreach name $sinks {
      set latest [expr {max($latest, [pin_arrival $name])}]
    }
    dict set latencies [$tap getName] [list $tap [expr {$latest - $start}] $latest]
  }
  return $latencies
}

# Tap balance
# Taps near the port, and taps with fewer repeaters on their branch, are early. Each tap needs as
# many stage delays as its latest clock pin lies ahead of the latest tap of its clock. The stages
# that a group of taps all need go in front of their highest shared branch buffer, and the rest
# in front of each tap.
proc insert_delay {cell stages stage_master} {
  global trunk_cells trunk_nets
  set block [ord::get_db_block]
  set input [$cell findITerm A]
  set feed [$input getNet]
  lassign [$cell getLocation] x y
  set index 0
  for {set stage 0} {$stage < $stages} {incr stage} {
    while {[$block findInst "[$cell getName]_delay$index"] ne "NULL"} {
      incr index
    }
    set name "[$cell getName]_delay$index"
    set delay [new_clock_cell $stage_master $name $x $y]
    set net [odb::dbNet_create $block "${name}_net"]
    $net setSigType CLOCK
    $feed setDoNotTouch 0
    $cell setDoNotTouch 0
    [$delay findITerm A] connect $feed
    [$delay findITerm X] connect $net
    $input disconnect
    $input connect $net
    lappend trunk_cells $delay
    lappend trunk_nets $net
    set feed $net
  }
}

proc balance_taps {stage_master stage_delay} {
  global branch_taps
  set latencies [tap_latencies]
  set clocks [dict create]
  dict for {name entry} $latencies {
    regexp {^(.*)_trunk} $name -> clock
    dict lappend clocks $clock [lindex $entry 2]
  }
  set needed [dict create]
  dict for {name entry} $latencies {
    regexp {^(.*)_trunk} $name -> clock
    set latest [tcl::mathfunc::max {*}[dict get $clocks $clock]]
    dict set needed $name [expr {int(floor(($latest - [lindex $entry 2]) / $stage_delay + 0.5))}]
  }
  dict for {clock arrivals} $clocks {
    puts [format "Tap balance of %s: latest clock pin below each tap at %.3f to %.3f ns" $clock \
      [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
  }
  # Shared stages, from the branches with the most taps down
  set inserted 0
  set branches [lmap entry $branch_taps {list [llength [lindex $entry 1]] {*}$entry}]
  foreach entry [lsort -integer -decreasing -index 0 $branches] {
    lassign $entry count buffer taps
    set names {}
    foreach tap $taps {
      if {[dict exists $needed [$tap getName]]} {
        lappend names [$tap getName]
      }
    }
    if {[llength $names] == 0} {
      continue
    }
    set shared [tcl::mathfunc::min {*}[lmap name $names {dict get $needed $name}]]
    if {$shared > 0} {
      insert_delay $buffer $shared $stage_master
      incr inserted $shared
      foreach name $names {
        dict incr needed $name [expr {-$shared}]
      }
    }
  }
  dict for {name stages} $needed {
    if {$stages > 0} {
      insert_delay [lindex [dict get $latencies $name] 0] $stages $stage_master
      incr inserted $stages
    }
  }
  puts "Tap balance: $inserted delay buffers"
}

# Spread of the latest clock pin below each tap, for the stage log
proc report_tap_arrivals {} {
  set arrivals [dict create]
  dict for {name entry} [tap_latencies] {
    regexp {^(.*)_trunk} $name -> clock
    dict lappend arrivals $clock [lindex $entry 2]
  }
  dict for {clock values} $arrivals {
    puts [format "Taps of %s: latest clock pin below each tap at %.3f to %.3f ns" $clock \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  }
}
