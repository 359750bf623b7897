# Floorplan: outline from the netlist, macros, pins

source [file join [file dirname [info script]] load.tcl]

read_lef $::env(TECH_LEF)
read_lef $::env(STD_LEF)
read_lef $::env(SRAM_LEF)
read_verilog $::env(NETLIST)
link_design $design_top
read_stage_constraints

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach library [[ord::get_db] getLibs] {
  set site [$library findSite $site_name]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

# Cell and macro area
# Flops count at the area of their scan twins, which they become after the floorplan.
set synchronizers [synchronizer_flops]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    continue
  }
  set twin [scan_twin_of [$master getName]]
  if {$twin ne "" && ![dict exists $synchronizers [plain_name [$inst getName]]]} {
    set master [[ord::get_db] findMaster $twin]
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

# Core and die
lassign $core_size core_width core_height
set margin_x [expr {ceil($core_margin / $site_width) * $site_width}]
set margin_y [expr {ceil($core_margin / $row_height) * $row_height}]
set core_left $margin_x
set core_bottom $margin_y
set core_right [expr {$margin_x + $core_width}]
set core_top [expr {$margin_y + $core_height}]
set die_width [expr {$core_right + $margin_x}]
set die_height [expr {$core_top + $margin_y}]

initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_left $core_bottom $core_right $core_top]
source $::env(PLATFORM_DIR)/make_tracks.tcl
set_layer_ranges

puts [format "Floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um, utilization %.1f%%" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# Macros by role
# Line buffers and cost slices are told apart by instance name and numbered in name order.
set line_buffers {}
set cost_slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $macro_master} {
    continue
  }
  set name [$inst getName]
  if {[string match $line_buffer_pattern $name]} {
    lappend line_buffers $name
  } elseif {[string match $cost_slice_pattern $name]} {
    lappend cost_slices $name
  } else {
    error "Macro $name matches no role"
  }
}
set line_buffers [lsort -dictionary $line_buffers]
set cost_slices [lsort -dictionary $cost_slices]
if {[llength $line_buffers] != 5 || [llength $cost_slices] != 4} {
  error "Expected 5 line buffers and 4 cost slices, found [llength $line_buffers] and [llength $cost_slices]"
}

set macro [[ord::get_db] findMaster $macro_master]
set macro_width [expr {[$macro getWidth] / double($dbu)}]
set macro_height [expr {[$macro getHeight] / double($dbu)}]

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}
proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-9) * $step}]
}

# Macro columns from the west and east core edges, rows from the north and south edges
set west_x [snap_up [expr {$core_left + $macro_edge_channel}] $site_width]
set west_pair_x [snap_up [expr {$west_x + $macro_width + $macro_pair_gap}] $site_width]
set east_x [snap_down [expr {$core_right - $macro_edge_channel - $macro_width}] $site_width]
set east_pair_x [snap_down [expr {$east_x - $macro_pair_gap - $macro_width}] $site_width]
set south_y [snap_up [expr {$core_bottom + $macro_edge_channel}] $row_height]
set north_y [snap_down [expr {$core_top - $macro_edge_channel - $macro_height}] $row_height]
set middle_y [snap_down [expr {($core_bottom + $core_top - $macro_height) / 2.0}] $row_height]

switch $macro_arrangement {
  band {
    set macro_places [list \
      [lindex $line_buffers 0] $west_x      $north_y  MX \
      [lindex $line_buffers 1] $west_pair_x $north_y  MX \
      [lindex $cost_slices 0]  $east_pair_x $north_y  R0 \
      [lindex $cost_slices 1]  $east_x      $north_y  R0 \
      [lindex $line_buffers 2] $west_x      $middle_y R0 \
      [lindex $line_buffers 3] $west_x      $south_y  R0 \
      [lindex $line_buffers 4] $west_pair_x $south_y  R0 \
      [lindex $cost_slices 2]  $east_pair_x $south_y  MX \
      [lindex $cost_slices 3]  $east_x      $south_y  MX]
  }
  row {
    set macro_places [list \
      [lindex $line_buffers 0] $west_x      $north_y  MX \
      [lindex $line_buffers 1] $west_pair_x $north_y  MX \
      [lindex $line_buffers 2] $east_pair_x $north_y  MX \
      [lindex $cost_slices 0]  $east_x      $north_y  R0 \
      [lindex $cost_slices 1]  $east_x      $middle_y R0 \
      [lindex $line_buffers 3] $west_x      $south_y  R0 \
      [lindex $line_buffers 4] $west_pair_x $south_y  R0 \
      [lindex $cost_slices 2]  $east_pair_x $south_y  MX \
      [lindex $cost_slices 3]  $east_x      $south_y  MX]
  }
  default {
    error "Unknown macro arrangement $macro_arrangement"
  }
}

foreach {name x y orient} $macro_places {
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  set inst [$block findInst $name]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "Macro %-45s %s at %.2f %.2f" $name $orient \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}

# Pins
# Each edge takes release 1's pins in release 1's order, on tracks of at least the minimum spacing.
# The gaps between neighbours keep their release 1 size where the stretch allows and shrink evenly
# where it does not. The clocks stay at the middle of their edges, so the north and south groups
# are laid out from their clock pin.
set band_bottom [expr {$south_y + $macro_height + $macro_halo}]
set band_top [expr {$north_y - $macro_halo}]
# The west pins face the strip above LB2. Facing LB2, they drew the input registers into the edge
# channel beside it, where their leaf buffer could only be placed 440 um away (0.156 ns of clock
# slew at tt on the first layout of this outline).
set west_bottom [expr {$macro_arrangement eq "band" ? $middle_y + $macro_height + $macro_halo : $band_bottom}]
set column_left [expr {$west_pair_x + $macro_width - $pin_overhang}]
set column_right [expr {$east_pair_x + $pin_overhang}]
# The south group of 20 fits the centre column, so it keeps off the write faces of LB4 and CS2.
set south_left [expr {$west_pair_x + $macro_width + $macro_halo}]
set south_right [expr {$east_pair_x - $macro_halo}]
set middle_x [expr {$die_width / 2.0}]

set release_pins [dict create]
set listing [open $pin_order_file]
while {[gets $listing line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  lassign $line edge name layer position
  dict lappend release_pins $edge [list $name $layer $position]
}
close $listing

set tech [ord::get_db_tech]
proc track_grid {layer_name axis} {
  global block tech dbu
  set grid [$block findTrackGrid [$tech findLayer $layer_name]]
  if {$axis eq "x"} {
    lassign [$grid getGridPatternX 0] origin count step
  } else {
    lassign [$grid getGridPatternY 0] origin count step
  }
  return [list [expr {$origin / double($dbu)}] [expr {$step / double($dbu)}]]
}

# Gaps of one side, shrunk to fit a stretch
proc fit_gaps {gaps stretch step} {
  set spare 0.0
  foreach gap $gaps {
    set spare [expr {$spare + max($gap - $step, 0.0)}]
  }
  set room [expr {$stretch - [llength $gaps] * $step}]
  if {$room < 0} {
    error "[expr {[llength $gaps] + 1}] pins do not fit [format %.2f $stretch] um at [format %.2f $step] um"
  }
  set scale [expr {$spare > $room ? $room / $spare : 1.0}]
  return [lmap gap $gaps {expr {$step + max($gap - $step, 0.0) * $scale}}]
}

foreach {edge layer_name axis low high anchor} [list \
    north $pin_ver_layer x $column_left $column_right reg_clk \
    south $pin_ver_layer x $south_left $south_right clk \
    west $pin_hor_layer y $west_bottom $band_top {} \
    east $pin_hor_layer y $band_bottom $band_top {}] {
  set pins [dict get $release_pins $edge]
  lassign [track_grid $layer_name $axis] origin pitch
  set step [expr {ceil($pin_min_distance / $pitch - 1e-9) * $pitch}]
  set names [lmap pin $pins {lindex $pin 0}]
  set old [lmap pin $pins {lindex $pin 2}]
  set gaps [lmap first [lrange $old 0 end-1] second [lrange $old 1 end] {expr {$second - $first}}]

  # Anchor and gaps on each side of it
  if {$anchor ne ""} {
    set index [lsearch -exact $names $anchor]
    set centre [expr {$origin + round(($middle_x - $origin) / $pitch) * $pitch}]
    set before [fit_gaps [lreverse [lrange $gaps 0 [expr {$index - 1}]]] [expr {$centre - $low - $pitch}] $step]
    set after [fit_gaps [lrange $gaps $index end] [expr {$high - $centre - $pitch}] $step]
  } else {
    set index 0
    set fitted [fit_gaps $gaps [expr {$high - $low - $pitch}] $step]
    set span 0.0
    foreach gap $fitted {
      set span [expr {$span + $gap}]
    }
    set centre [expr {$origin + ceil((($low + $high - $span) / 2.0 - $origin) / $pitch - 1e-9) * $pitch}]
    # The first pin stands in for the anchor.
    set before {}
    set after $fitted
  }

  # Positions on tracks, each at least one step from the one before
  # Gaps are rounded down to whole tracks, so a group never grows past its fitted span.
  set positions [list $centre]
  foreach gap $before {
    set tracks [expr {round($step / $pitch) + floor(($gap - $step) / $pitch + 1e-9)}]
    set positions [linsert $positions 0 [expr {[lindex $positions 0] - $tracks * $pitch}]]
  }
  foreach gap $after {
    set tracks [expr {round($step / $pitch) + floor(($gap - $step) / $pitch + 1e-9)}]
    lappend positions [expr {[lindex $positions end] + $tracks * $pitch}]
  }
  if {[lindex $positions 0] < $low - 1e-6 || [lindex $positions end] > $high + 1e-6} {
    error [format "%s pins reach %.2f to %.2f um, outside %.2f to %.2f um" $edge \
      [lindex $positions 0] [lindex $positions end] $low $high]
  }

  foreach name $names position $positions {
    switch $edge {
      north { set location [list $position $die_height]; set size {0.14 0.49} }
      south { set location [list $position 0]; set size {0.14 0.49} }
      west { set location [list 0 $position]; set size {0.8 0.3} }
      east { set location [list $die_width $position]; set size {0.8 0.3} }
    }
    place_pin -pin_name $name -layer $layer_name -location $location -pin_size $size -force_to_die_boundary
  }
  puts [format "Pins %s: %d from %.2f to %.2f um" $edge [llength $names] [lindex $positions 0] [lindex $positions end]]
}

# Every signal port has a pin
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [llength [$bterm getBPins]] == 0} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  error "[llength $unplaced] ports without a pin: [lrange $unplaced 0 9]"
}

save_stage floorplan 1
