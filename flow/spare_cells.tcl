# Spare cell groups over the standard-cell rows, for changes in metal alone

source [file join [file dirname [info script]] load.tcl]
open_stage pdn 0

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]

# Row segments and what already sits on them
# Rows are keyed by their lower edge. Taps and any other placed cell take their sites with the
# padding of detailed placement on both sides, and hard placement blockages take theirs.
set segments [dict create]
set site_width 0
set row_height 0
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend segments [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
  set site_width [[$row getSite] getWidth]
  set row_height [$box dy]
}
set row_bottoms [lsort -integer [dict keys $segments]]

set taken [dict create]
proc take {y x0 x1} {
  dict lappend ::taken $y [list $x0 $x1]
}
proc take_box {x0 y0 x1 y1} {
  foreach y $::row_bottoms {
    if {$y < $y1 && $y + $::row_height > $y0} {
      take $y $x0 $x1
    }
  }
}
set padding [expr {$cell_padding * $site_width}]
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    take_box [expr {[$box xMin] - $padding}] [$box yMin] [expr {[$box xMax] + $padding}] [$box yMax]
  }
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    take_box [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

proc is_free {y x0 x1} {
  if {[dict exists $::taken $y]} {
    foreach span [dict get $::taken $y] {
      if {[lindex $span 0] < $x1 && [lindex $span 1] > $x0} {
        return 0
      }
    }
  }
  return 1
}

# Group cells
# The tie cell goes first, and its low output holds every input of the group, the flop's clock
# and scan pins included, so that no spare flop loads a clock leaf. Every spare keeps the padding
# of detailed placement free on both sides, because the legality check holds fixed cells to it
# too, and the tie cell at least spare_tie_padding, because conb_1 beside some cells breaks npc.2.
set group_cells [concat [list tie $spare_tie_cell] $spare_cells]
foreach {role master_name} $group_cells {
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "No spare cell master $master_name"
  }
  dict set masters $role $master
}
set cell_gap $padding
set tie_gap [expr {max($cell_padding, $spare_tie_padding) * $site_width}]

# Cells of one group, in order along the rows nearest its target point. A row takes as many
# cells as fit on the segment nearest the target, and the rest go to the next nearest row.
proc place_group {name target_x target_y} {
  global segments row_bottoms row_height site_width group_cells masters cell_gap tie_gap dbu block
  set reach [expr {round($::spare_snap * $dbu)}]
  set rows [lsort -integer -index 1 [lmap y $row_bottoms {
    list $y [expr {abs($y + $row_height / 2 - $target_y)}]
  }]]
  set saved $::taken
  set pending $group_cells
  set places {}
  foreach entry $rows {
    lassign $entry y distance
    if {$distance > $reach || [llength $pending] == 0} {
      break
    }
    set segment {}
    set best $reach
    foreach candidate [dict get $segments $y] {
      lassign $candidate x0 x1
      set gap [expr {$target_x < $x0 ? $x0 - $target_x : ($target_x > $x1 ? $target_x - $x1 : 0)}]
      if {$gap <= $best} {
        set segment $candidate
        set best $gap
      }
    }
    if {$segment eq ""} {
      continue
    }
    lassign $segment x0 x1 orient
    set width 0
    foreach {role master_name} $pending {
      incr width [expr {[[dict get $masters $role] getWidth] + 2 * ($role eq "tie" ? $tie_gap : $cell_gap)}]
    }
    set start [expr {$target_x - $width / 2}]
    set start [expr {min(max($start, $x0), max($x0, $x1 - $width))}]
    set cursor [expr {$x0 + ($start - $x0) / $site_width * $site_width}]
    while {[llength $pending] > 0} {
      lassign $pending role master_name
      set cell_width [[dict get $masters $role] getWidth]
      set pad [expr {$role eq "tie" ? $tie_gap : $cell_gap}]
      set x [expr {$cursor + $pad}]
      while {$x + $cell_width + $pad <= $x1 && ![is_free $y [expr {$x - $pad}] [expr {$x + $cell_width + $pad}]]} {
        incr x $site_width
      }
      if {$x + $cell_width + $pad > $x1} {
        break
      }
      take $y [expr {$x - $pad}] [expr {$x + $cell_width + $pad}]
      lappend places $role $x $y $orient
      set pending [lrange $pending 2 end]
      set cursor [expr {$x + $cell_width + $pad}]
    }
  }
  if {[llength $pending] > 0} {
    set ::taken $saved
    return {}
  }

  set tie_net [odb::dbNet_create $block "${name}_tie_lo"]
  set x_min {}
  set x_max {}
  set y_min {}
  set y_max {}
  foreach {role x y orient} $places {
    set master [dict get $masters $role]
    set inst [odb::dbInst_create $block $master "${name}_$role"]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      if {$role eq "tie"} {
        if {[[$iterm getMTerm] getName] eq "LO"} {
          $iterm connect $tie_net
        }
      } elseif {[$iterm isInputSignal]} {
        $iterm connect $tie_net
      }
    }
    set box [$inst getBBox]
    lappend x_min [$box xMin]
    lappend x_max [$box xMax]
    lappend y_min [$box yMin]
    lappend y_max [$box yMax]
  }
  return [list [expr {([tcl::mathfunc::min {*}$x_min] + [tcl::mathfunc::max {*}$x_max]) / 2}] \
    [expr {([tcl::mathfunc::min {*}$y_min] + [tcl::mathfunc::max {*}$y_max]) / 2}]]
}

# Standard-cell points that the groups must reach, on a square sample over the rows
set sample_step [expr {round($spare_sample * $dbu)}]
set samples {}
for {set y [expr {[$core yMin] + $sample_step / 2}]} {$y < [$core yMax]} {incr y $sample_step} {
  set bottom [expr {[$core yMin] + ($y - [$core yMin]) / $row_height * $row_height}]
  if {![dict exists $segments $bottom]} {
    continue
  }
  for {set x [expr {[$core xMin] + $sample_step / 2}]} {$x < [$core xMax]} {incr x $sample_step} {
    foreach segment [dict get $segments $bottom] {
      if {$x >= [lindex $segment 0] && $x < [lindex $segment 1]} {
        lappend samples [list $x $y]
        break
      }
    }
  }
}
set nearest [lrepeat [llength $samples] inf]
proc reach_from {centre} {
  lassign $centre cx cy
  set index 0
  foreach sample $::samples {
    set distance [expr {hypot([lindex $sample 0] - $cx, [lindex $sample 1] - $cy)}]
    if {$distance < [lindex $::nearest $index]} {
      lset ::nearest $index $distance
    }
    incr index
  }
}

# Grid groups
# Grid points lie at the pitch, centred on the core. Columns and rows count half pitches from the
# south-west point, so grid groups have even numbers. A point that falls inside a macro or its
# halo takes the nearest row within spare_snap, or gets no group.
set pitch [expr {round($spare_pitch * $dbu)}]
set half [expr {$pitch / 2}]
set grid_columns [expr {int(ceil(double([$core dx]) / $pitch))}]
set grid_rows [expr {int(ceil(double([$core dy]) / $pitch))}]
set origin_x [expr {([$core xMin] + [$core xMax]) / 2 - ($grid_columns - 1) * $half}]
set origin_y [expr {([$core yMin] + [$core yMax]) / 2 - ($grid_rows - 1) * $half}]
set centres [dict create]
for {set column 0} {$column < 2 * $grid_columns - 1} {incr column 2} {
  for {set row 0} {$row < 2 * $grid_rows - 1} {incr row 2} {
    set centre [place_group "${spare_prefix}${column}_$row" \
      [expr {$origin_x + $column * $half}] [expr {$origin_y + $row * $half}]]
    if {$centre ne ""} {
      dict set centres [list $column $row] $centre
      reach_from $centre
    }
  }
}
set grid_groups [dict size $centres]

# Fill groups
# Along the macros the grid leaves rows out of reach. Each round puts a group on the row point
# that brings the most of the points still out of reach within it, and names the group by the
# nearest free half-pitch point.
set reach [expr {$spare_reach * $dbu}]
for {set round 0} {$round < 200} {incr round} {
  set open {}
  foreach sample $samples distance $nearest {
    if {$distance > $reach} {
      lappend open $sample
    }
  }
  if {[llength $open] == 0} {
    break
  }
  set best_count 0
  foreach candidate $open {
    lassign $candidate x y
    set count 0
    foreach sample $open {
      if {hypot([lindex $sample 0] - $x, [lindex $sample 1] - $y) <= $reach} {
        incr count
      }
    }
    if {$count > $best_count} {
      set best_count $count
      set target $candidate
    }
  }
  lassign $target x y
  set best {}
  for {set column 0} {$column < 2 * $grid_columns - 1} {incr column} {
    for {set row 0} {$row < 2 * $grid_rows - 1} {incr row} {
      if {[dict exists $centres [list $column $row]]} {
        continue
      }
      set distance [expr {hypot($origin_x + $column * $half - $x, $origin_y + $row * $half - $y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $column $row]
      }
    }
  }
  lassign $best distance column row
  set centre [place_group "${spare_prefix}${column}_$row" $x $y]
  if {$centre eq ""} {
    error [format "No room for a spare group near %.1f %.1f um" [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
  dict set centres [list $column $row] $centre
  reach_from $centre
}
set farthest [expr {[tcl::mathfunc::max {*}$nearest] / double($dbu)}]
if {$farthest > $spare_reach} {
  error [format "A row point lies %.1f um from the nearest spare group" $farthest]
}

# Groups kept as placed
# Every spare is FIRM, so that placement works round it, and dont_touch with its tie net, so that
# the repairs neither size, buffer nor remove it.
set spare_insts [get_cells ${spare_prefix}*]
set spare_nets [get_nets ${spare_prefix}*]
set_dont_touch $spare_insts
set_dont_touch $spare_nets
global_connect
check_supply_pins

set area 0.0
foreach inst [$block getInsts] {
  if {[string match ${spare_prefix}* [$inst getName]]} {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
}
set spacing 0.0
dict for {key centre} $centres {
  set closest inf
  dict for {other point} $centres {
    if {$other ne $key} {
      set closest [expr {min($closest, hypot([lindex $point 0] - [lindex $centre 0], [lindex $point 1] - [lindex $centre 1]))}]
    }
  }
  set spacing [expr {max($spacing, $closest)}]
}
puts [format "Spare cells: %d groups (%d on the grid, %d filling), %d cells, %.0f um2" \
  [dict size $centres] $grid_groups [expr {[dict size $centres] - $grid_groups}] \
  [llength $spare_insts] $area]
puts [format "Spare reach: %d row points, farthest %.1f um from a group, nearest neighbour at most %.1f um" \
  [llength $samples] $farthest [expr {$spacing / double($dbu)}]]

save_stage spare_cells
