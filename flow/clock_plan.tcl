proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc output_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "[$inst getName] has no output"
}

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
# A gate drives only the buffer after it (see size_clock_drivers), so gates and copies take the
# drive of two.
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
# the centroid of its children and has one buffer for each child. The whole tree is planned before
# any cell goes in, so that every branch of one level can get the same number of repeaters.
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

proc plan_node {items branching} {
  if {[llength $branching] == 0} {
    return [list region [centroid $items] $items]
  }
  set children [lmap group [split_by $items [lindex $branching 0]] {plan_node $group [lrange $branching 1 end]}]
  set x [expr {round([::tcl::mathop::+ {*}[lmap child $children {lindex $child 1 0}]] / double([llength $children]))}]
  set y [expr {round([::tcl::mathop::+ {*}[lmap child $children {lindex $child 1 1}]] / double([llength $children]))}]
  return [list branch [list $x $y] $children]
}

# Each child's buffer stands a quarter of the way towards it, so that the buffers of one branch
# point do not crowd each other's pins.
proc branch_point {point child_point} {
  global branch_offset
  lassign $point x y
  lassign $child_point child_x child_y
  return [list [expr {round($x + ($child_x - $x) * $branch_offset)}] [expr {round($y + ($child_y - $y) * $branch_offset)}]]
}

proc segment_count {from to segment_um} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  lassign $from x y
  lassign $to to_x to_y
  set length [expr {abs($to_x - $x) + abs($to_y - $y)}]
  return [expr {max(1, int(ceil(double($length) / round($segment_um * $dbu))))}]
}

# Segments a branch of each level needs. Above the regions every branch of a level takes the most
# that any of them needs, so that all paths from the port pass the same number of buffers. The
# branches into the regions keep their own count, since one long branch would add a repeater to
# each of the many.
proc level_segments {node level counts segment_um} {
  lassign $node kind point children
  if {$kind eq "region"} {
    return $counts
  }
  foreach child $children {
    set count [segment_count [branch_point $point [lindex $child 1]] [lindex $child 1] $segment_um]
    if {[lindex $child 0] eq "region"} {
      set count 0
    }
    if {[llength $counts] <= $level} {
      lappend counts $count
    } else {
      lset counts $level [expr {max([lindex $counts $level], $count)}]
    }
    set counts [level_segments $child [expr {$level + 1}] $counts $segment_um]
  }
  return $counts
}

# Region taps
# The taps and leaf buffers of a region sit at its centre, so that the trunk ends there and the
# wires out to the registers are leaves. A tap drives at most tap_fanout clock gates or leaf
# buffers within tap_span, so a large region gets several taps.
# The cells at a region's centre stand one above the other, so that the short trunks between a tap
# and its leaf buffers run on met4 and need no met5 track. Slot 0 is the centre, then a row up, a
# row down, two rows up and so on.
proc centre_slot {x y index} {
  set row [[lindex [[ord::get_db_block] getRows] 0] getSite]
  set step [expr {[$row getHeight] * (($index + 1) / 2)}]
  return [list $x [expr {$index % 2 ? $y + $step : $y - $step}]]
}

proc region_node {items prefix feed_point} {
  global trunk_buffer leaf_buffer leaf_fanout leaf_span tap_fanout tap_span trunk_cells tap_nets
  global macro_reach macro_segment macro_taps sized_drivers
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  lassign [centroid $items] x y
  set slot 0
  set inputs {}
  set macro_inputs {}

  # Tap loads: clock gates, leaf buffers, and feeds of far macro clock pins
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
      # region's centre, so it gets a buffer of its own beside it, fed by repeaters from the net
      # above the region's branch buffer, one stage earlier than the taps. Their segments are
      # shorter, since the way to the corner runs round the macro.
      set name "${prefix}_macro$macro_index"
      set buffer [new_clock_cell $trunk_buffer $name $pin_x $pin_y]
      set buffer_net [odb::dbNet_create $block "${name}_net"]
      $buffer_net setSigType CLOCK
      [$buffer findITerm X] connect $buffer_net
      $iterm connect $buffer_net
      lappend trunk_cells $buffer
      lappend macro_taps $buffer
      lappend sized_drivers [list $buffer trunk]
      lassign $feed_point feed_x feed_y
      set feed [repeat_segment [list [$buffer findITerm A]] $pin_x $pin_y $feed_x $feed_y $name \
        [segment_count [list $pin_x $pin_y] $feed_point $macro_segment]]
      lappend macro_inputs [lindex $feed 0]
      incr macro_index
    } else {
      lappend free $item
    }
  }
  set index 0
  set clusters [expr {[llength $free] > 0 ? [split_items $free $leaf_fanout [expr {round($leaf_span * $dbu)}]] : {}}]
  foreach group $clusters {
    set leaf [new_clock_cell $leaf_buffer "${prefix}_leaf$index" {*}[centre_slot $x $y $slot]]
    incr slot
    set leaf_net [odb::dbNet_create $block "${prefix}_leaf${index}_net"]
    $leaf_net setSigType CLOCK
    [$leaf findITerm X] connect $leaf_net
    foreach item $group {
      [lindex $item 0] connect $leaf_net
    }
    lappend trunk_cells $leaf
    lappend sized_drivers [list $leaf leaf]
    lappend loads [list [$leaf findITerm A] {*}[centroid $group]]
    incr index
  }

  # One tap for each cluster of loads, all fed from the region's branch net. Gates and leaf
  # buffers hang on taps of their own, since a gate is slower than a leaf buffer and the balance
  # can then delay the leaf buffers' taps alone.
  set gate_loads {}
  set leaf_loads {}
  foreach item $loads {
    if {[string match *__sdlclkp_* [[[[lindex $item 0] getInst] getMaster] getName]]} {
      lappend gate_loads $item
    } else {
      lappend leaf_loads $item
    }
  }
  set groups {}
  foreach kind_loads [list $gate_loads $leaf_loads] {
    if {[llength $kind_loads] > 0} {
      lappend groups {*}[split_items $kind_loads $tap_fanout [expr {round($tap_span * $dbu)}]]
    }
  }
  set taps {}
  set index 0
  foreach group $groups {
    set tap [new_clock_cell $trunk_buffer "${prefix}_tap$index" {*}[centre_slot $x $y $slot]]
    incr slot
    set net [odb::dbNet_create $block "${prefix}_tap${index}_net"]
    $net setSigType CLOCK
    [$tap findITerm X] connect $net
    foreach item $group {
      [lindex $item 0] connect $net
    }
    lappend trunk_cells $tap
    lappend tap_nets $net
    lappend sized_drivers [list $tap trunk]
    lappend inputs [$tap findITerm A]
    lappend taps $tap
    incr index
  }
  return [list $inputs $taps $macro_inputs]
}

# Returns the input pins that the parent's net is to drive and the taps below
proc build_node {node level counts prefix {parent_point {}}} {
  global trunk_buffer trunk_cells trunk_nets branch_taps
  lassign $node kind point children
  if {$kind eq "region"} {
    return [region_node $children $prefix $parent_point]
  }
  set block [ord::get_db_block]
  set inputs {}
  set taps {}
  set index 0
  foreach child $children {
    lassign [build_node $child [expr {$level + 1}] $counts "$prefix$index" $point] loads child_taps macro_inputs
    lappend inputs {*}$macro_inputs
    lassign [branch_point $point [lindex $child 1]] buffer_x buffer_y
    lassign [lindex $child 1] child_x child_y
    set count [lindex $counts $level]
    set master $::trunk_inverter
    if {$count == 0} {
      set count [segment_count [list $buffer_x $buffer_y] [lindex $child 1] $::clock_trunk_segment]
      set master $trunk_buffer
    }
    set loads [repeat_segment $loads $child_x $child_y $buffer_x $buffer_y "${prefix}_branch$index" $count $master]
    set buffer [new_clock_cell $master "${prefix}_branch$index" $buffer_x $buffer_y]
    set net [odb::dbNet_create $block "${prefix}_branch${index}_net"]
    $net setSigType CLOCK
    [output_pin $buffer] connect $net
    if {[lindex $child 0] eq "region"} {
      lappend ::sized_drivers [list $buffer trunk]
    }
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
  return [list $inputs $taps]
}

# Repeaters from a buffer to the point that it feeds, count segments of equal length. Returns the
# pins that the buffer is to drive.
proc repeat_segment {loads child_x child_y x y prefix count {master ""}} {
  global trunk_buffer trunk_cells trunk_nets
  set block [ord::get_db_block]
  if {$master eq ""} {
    set master $trunk_buffer
  }
  for {set index 1} {$index < $count} {incr index} {
    set along [expr {double($count - $index) / $count}]
    set repeater [new_clock_cell $master "${prefix}_repeat$index" \
      [expr {round($x + ($child_x - $x) * $along)}] [expr {round($y + ($child_y - $y) * $along)}]]
    set net [odb::dbNet_create $block "${prefix}_repeat${index}_net"]
    $net setSigType CLOCK
    [output_pin $repeater] connect $net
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
  set plan [plan_node $items $branching]
  set counts [level_segments $plan 0 {} $segment_um]
  lassign [build_node $plan 0 $counts $prefix] inputs
  lassign [lindex $plan 1] top_x top_y

  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set port_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set port_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set step [expr {round($segment_um * $dbu)}]
  set points {}
  set rise [expr {$top_y - $port_y}]
  set run [expr {$top_x - $port_x}]
  set length [expr {abs($rise) + abs($run)}]
  set count [expr {int(ceil(double($length) / $step))}]
  # The feed and the levels of equal segment counts are inverters, and every path passes the same
  # number of them. Where that number would be odd, the feed takes one segment more.
  if {($count - 1 + [::tcl::mathop::+ 0 {*}$counts]) % 2} {
    incr count
  }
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
  # The root is a buffer, whose small input keeps the slew at the port low.
  set loads $inputs
  set index [llength $points]
  foreach point [lreverse $points] {
    lassign $point x y
    set repeater [new_clock_cell $::trunk_inverter "${prefix}_feed$index" $x $y]
    set net [odb::dbNet_create $block "${prefix}_feed${index}_net"]
    $net setSigType CLOCK
    [output_pin $repeater] connect $net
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
  [output_pin $root_buffer] connect $net
  foreach load $loads {
    $load connect $net
  }
  [$root_buffer findITerm A] connect $root
  lappend trunk_cells $root_buffer
  lappend trunk_nets $net
  puts [format "Trunk %s: %d sinks, %d regions, %d feed repeaters over %.0f um, top branch at %.0f %.0f um, segments by level %s" \
    $port [llength $items] [::tcl::mathop::* {*}$branching] [llength $points] [expr {$length / double($dbu)}] \
    [expr {$top_x / double($dbu)}] [expr {$top_y / double($dbu)}] $counts]
}

# Drive by load
# Each leaf buffer, tap and macro buffer takes the smallest cell whose slew at its placed load
# stays within the aim of its kind (drive_limits in the settings). Every clock gate drives its
# registers through a buffer beside it, sized the same way, which toggles only while the gate is
# open.
proc pick_drive {choices load} {
  foreach {master limit} $choices {
    if {$load <= $limit} {
      return $master
    }
  }
  return [lindex $choices end-1]
}

# Load on an output pin in pF, from the placement estimate
proc net_load {inst pin} {
  set net [[sta::find_pin "[$inst getName]/$pin"] net]
  return [expr {[$net capacitance [sta::cmd_scene] max] * 1e12}]
}

proc size_clock_drivers {} {
  global sized_drivers drive_limits trunk_cells
  set block [ord::get_db_block]
  set db [ord::get_db]
  set counts [dict create]
  foreach entry $sized_drivers {
    lassign $entry inst kind
    set master [pick_drive [dict get $drive_limits $kind] [net_load $inst X]]
    $inst swapMaster [$db findMaster $master]
    dict incr counts $master
  }
  foreach inst [$block getInsts] {
    if {![string match *__sdlclkp_* [[$inst getMaster] getName]]} {
      continue
    }
    set output [$inst findITerm GCLK]
    set load [net_load $inst GCLK]
    set net [$output getNet]
    lassign [$inst getLocation] x y
    set name "[$inst getName]_buffer"
    set buffer [new_clock_cell [pick_drive [dict get $drive_limits leaf] $load] $name \
      [expr {$x + [[$inst getMaster] getWidth]}] [expr {$y + [[$inst getMaster] getHeight] / 2}]]
    set gated [odb::dbNet_create $block "${name}_net"]
    $gated setSigType CLOCK
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        $iterm disconnect
        $iterm connect $gated
      }
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $gated
    lappend trunk_cells $buffer
    dict incr counts [[$buffer getMaster] getName]
  }
  puts "Clock drivers by load: [lsort -stride 2 -index 0 $counts]"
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

# Register and macro clock pins below a net, through buffers, inverters and clock gates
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
      } else {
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

# Latency below each tap and far macro buffer, from its input to its latest clock pin
proc tap_latencies {} {
  global tap_nets macro_taps
  set latencies [dict create]
  set drivers [concat [lmap net $tap_nets {[driver_of $net] getInst}] $macro_taps]
  foreach tap $drivers {
    set sinks [clock_sink_pins [[$tap findITerm X] getNet]]
    if {[llength $sinks] == 0} {
      continue
    }
    set start [pin_arrival "[$tap getName]/A"]
    set latest $start
    foreach name $sinks {
      set latest [expr {max($latest, [pin_arrival $name])}]
    }
    dict set latencies [$tap getName] [list $tap [expr {$latest - $start}] $latest [expr {$tap in $macro_taps}]]
  }
  return $latencies
}

# Tap balance
# Each tap needs as many stage delays as its latest clock pin lies ahead of the latest register
# tap of its clock. The stages that a group of taps all need go in front of their highest shared
# branch buffer, and the rest in front of each tap. The far macro clock pins are brought to the
# same time, but never set the target.
# The first stage of a chain faces the trunk and takes the first cells of stage_masters, and each
# later stage, which faces only the stage before it, the last one.
proc insert_delay {cell stages stage_masters} {
  global trunk_cells trunk_nets
  set block [ord::get_db_block]
  set input [$cell findITerm A]
  set feed [$input getNet]
  lassign [$cell getLocation] x y
  set index 0
  for {set stage 0} {$stage < $stages} {incr stage} {
    set masters [expr {$stage == 0 ? [lrange $stage_masters 0 end-1] : [lrange $stage_masters end end]}]
    foreach master $masters {
      while {[$block findInst "[$cell getName]_delay$index"] ne "NULL"} {
        incr index
      }
      set name "[$cell getName]_delay$index"
      set delay [new_clock_cell $master $name $x $y]
      set net [odb::dbNet_create $block "${name}_net"]
      $net setSigType CLOCK
      $feed setDoNotTouch 0
      $cell setDoNotTouch 0
      [$delay findITerm A] connect $feed
      [output_pin $delay] connect $net
      $input disconnect
      $input connect $net
      lappend trunk_cells $delay
      lappend trunk_nets $net
      set feed $net
    }
  }
}

proc balance_taps {stage_masters stage_delay} {
  global branch_taps
  set latencies [tap_latencies]
  set clocks [dict create]
  dict for {name entry} $latencies {
    regexp {^(.*)_trunk} $name -> clock
    if {![lindex $entry 3]} {
      dict lappend clocks $clock [lindex $entry 2]
    }
  }
  set needed [dict create]
  dict for {name entry} $latencies {
    regexp {^(.*)_trunk} $name -> clock
    set latest [tcl::mathfunc::max {*}[dict get $clocks $clock]]
    dict set needed $name [expr {max(0, int(floor(($latest - [lindex $entry 2]) / $stage_delay + 0.5)))}]
  }
  dict for {clock arrivals} $clocks {
    set inputs {}
    set below {}
    dict for {name entry} $latencies {
      if {[string match "${clock}_trunk*" $name] && ![lindex $entry 3]} {
        lappend below [lindex $entry 1]
        lappend inputs [expr {[lindex $entry 2] - [lindex $entry 1]}]
      }
    }
    puts [format "Tap balance of %s: latest clock pin below each tap at %.3f to %.3f ns, tap inputs at %.3f to %.3f ns, %.3f to %.3f ns below the taps" \
      $clock [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
      [tcl::mathfunc::min {*}$inputs] [tcl::mathfunc::max {*}$inputs] [tcl::mathfunc::min {*}$below] [tcl::mathfunc::max {*}$below]]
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
    # A stage ahead of a trunk inverter would drive its 38 fF input and take twice its planned delay
    if {[string match *clkinv* [[$buffer getMaster] getName]]} {
      continue
    }
    set shared [tcl::mathfunc::min {*}[lmap name $names {dict get $needed $name}]]
    if {$shared > 0} {
      insert_delay $buffer $shared $stage_masters
      incr inserted $shared
      foreach name $names {
        dict incr needed $name [expr {-$shared}]
      }
    }
  }
  dict for {name stages} $needed {
    if {$stages > 0} {
      insert_delay [lindex [dict get $latencies $name] 0] $stages $stage_masters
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
    set kind [expr {[lindex $entry 3] ? "far macro pins" : "taps"}]
    dict lappend arrivals "$clock $kind" [lindex $entry 2]
  }
  dict for {key values} $arrivals {
    lassign $key clock
    puts [format "%s of %s: latest clock pin below each at %.3f to %.3f ns" [lrange $key 1 end] $clock \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  }
}
