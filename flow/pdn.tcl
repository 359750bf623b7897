# Power grid: met1 rails, met4 and met5 straps, met5 over the macros to their met4 rings

source [file join [file dirname [info script]] load.tcl]
open_stage tapcell

add_global_connection -net $power_net -pin_pattern {^(VPWR|VPB|vccd1)$} -power
add_global_connection -net $ground_net -pin_pattern {^(VGND|VNB|vssd1)$} -ground
global_connect

set_voltage_domain -name CORE -power $power_net -ground $ground_net

# Core grid
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer met4 -width $strap_met4_width -pitch $strap_met4_pitch \
  -offset $strap_met4_offset -extend_to_boundary

# Gap straps
# A row is two or more macros at one height. The current of the middle band reaches the edges
# through the gaps between them alone, so each gap and each edge channel gets gap_straps_per_net
# more met4 straps of each net, spread over the slots midway between the regular straps.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_west [expr {[$core xMin] / double($dbu)}]
set core_east [expr {[$core xMax] / double($dbu)}]
set spans_at [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $macro_master} {
    set box [$inst getBBox]
    set span [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
    dict lappend spans_at [$box yMin] $span
  }
}
set row_bottoms {}
dict for {bottom spans} $spans_at {
  if {[llength $spans] > 1} {
    lappend row_bottoms $bottom
  }
}
set row_bottoms [lsort -integer $row_bottoms]

set slot_first [expr {$core_west + $strap_met4_offset + $strap_met4_pitch / 4.0}]
set slot_step [expr {$strap_met4_pitch / 2.0}]
set wanted [expr {2 * $gap_straps_per_net}]
set gap_straps [dict create]
foreach bottom $row_bottoms {
  set gap_west $core_west
  set spans [lsort -real -index 0 [dict get $spans_at $bottom]]
  foreach span [concat $spans [list [list $core_east $core_east]]] {
    lassign $span macro_west macro_east
    set gap_east [expr {$macro_west < $core_east ? $macro_west - $macro_halo : $core_east}]
    set first [expr {int(ceil(($gap_west + $gap_strap_width / 2 - $slot_first) / $slot_step))}]
    set last [expr {int(floor(($gap_east - $gap_strap_width / 2 - $slot_first) / $slot_step))}]
    set slots [expr {$last - $first + 1}]
    for {set index 0} {$index < min($slots, $wanted)} {incr index} {
      set slot [expr {$first + int(round(($index + 0.5) * $slots / double($wanted) - 0.5))}]
      set centre [format %.2f [expr {$slot_first + $slot * $slot_step}]]
      dict set gap_straps $centre [expr {$index % 2 ? $ground_net : $power_net}]
    }
    set gap_west [expr {$macro_east + $macro_halo}]
  }
}
dict for {centre net_name} $gap_straps {
  add_pdn_stripe -grid core -layer met4 -width $gap_strap_width -pitch $strap_met4_pitch \
    -offset [expr {$centre - $core_west}] -number_of_straps 1 -nets $net_name -extend_to_boundary
}
puts "Gap straps: [dict size $gap_straps] at [join [lsort -real [dict keys $gap_straps]] {, }] um"

add_pdn_stripe -grid core -layer met5 -width $strap_met5_width -pitch $strap_met5_pitch \
  -offset $strap_met5_offset
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# Macro grid
define_pdn_grid -name sram -macro -cells $macro_master -halo [list $macro_halo $macro_halo] \
  -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen

# Gap straps in the band
# The gap straps are cut back to gap_strap_reach beyond the rows, with their vias and via pads, so
# that the band keeps its met4 tracks for the signals. Rail pieces beside the rows' corners hang on
# the gap straps alone, and with no reach four of them were cut off.
set tech [ord::get_db_tech]
set met4 [$tech findLayer met4]
set macro_height [[[ord::get_db] findMaster $macro_master] getHeight]
set reach [expr {round($gap_strap_reach * $dbu)}]
set band_bottom [expr {[lindex $row_bottoms 0] + $macro_height + $reach}]
set band_top [expr {[lindex $row_bottoms end] - $reach}]
dict for {centre net_name} $gap_straps {
  set strap_west [expr {round(($centre - $gap_strap_width / 2) * $dbu)}]
  set strap_east [expr {round(($centre + $gap_strap_width / 2) * $dbu)}]
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box xMin] < $strap_west || [$box xMax] > $strap_east} {
        continue
      }
      if {[$box yMax] <= $band_bottom || [$box yMin] >= $band_top} {
        continue
      }
      set bottom [$box yMin]
      set top [$box yMax]
      set is_strap [expr {![$box isVia] && [$box getTechLayer] eq $met4}]
      odb::dbSBox_destroy $box
      if {$is_strap && $bottom < $band_bottom} {
        odb::dbSBox_create $swire $met4 $strap_west $bottom $strap_east $band_bottom STRIPE
      }
      if {$is_strap && $top > $band_top} {
        odb::dbSBox_create $swire $met4 $strap_west $band_top $strap_east $top STRIPE
      }
    }
  }
}

# Block supply pins
# pdngen makes a pin where each met4 strap meets the die edge, and the core's met4 straps run
# north to south, so the grid is fed from those two edges alone.
foreach net_name [list $power_net $ground_net] {
  set shapes 0
  foreach pin [[$block findBTerm $net_name] getBPins] {
    incr shapes [llength [$pin getBoxes]]
  }
  puts "Supply pin shapes of $net_name: $shapes"
}

# Met5 tracks for the clock trunks
# The horizontal met5 tracks are laid again for the trunks alone, one midway between each pair of
# straps (6.8 um from both, at a 13.6 um pitch). A double-width trunk needs 5.6 um from its centre
# to a strap's centre, and on the kit's 3.4 um tracks the global router gave it no met5 capacity,
# so the trunks went down to met3 and met1.
set met5 [$tech findLayer met5]
set strap_rows {}
foreach net_name [list $power_net $ground_net] {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $met5 && [$box getDX] > [$box getDY]} {
        lappend strap_rows [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
  }
}
set strap_rows [lsort -integer -unique $strap_rows]
set strap_step [expr {[lindex $strap_rows 1] - [lindex $strap_rows 0]}]
foreach lower [lrange $strap_rows 0 end-1] upper [lrange $strap_rows 1 end] {
  if {$upper - $lower != $strap_step} {
    error "Met5 straps at [expr {$lower / double($dbu)}] and [expr {$upper / double($dbu)}] um break the even pitch"
  }
}
set track_grid [$block findTrackGrid $met5]
lassign [$track_grid getGridPatternX 0] x_origin x_count x_step
odb::dbTrackGrid_destroy $track_grid
set y_origin [expr {[lindex $strap_rows 0] - $strap_step / 2}]
make_tracks met5 -x_offset [expr {$x_origin / double($dbu)}] -x_pitch [expr {$x_step / double($dbu)}] \
  -y_offset [expr {$y_origin / double($dbu)}] -y_pitch [expr {$strap_step / double($dbu)}]
puts [format "Met5 trunk tracks: %.2f um pitch from %.2f um, between %d straps" \
  [expr {$strap_step / double($dbu)}] [expr {$y_origin / double($dbu)}] [llength $strap_rows]]

check_supply_pins
check_power_grid -net $power_net
check_power_grid -net $ground_net

save_stage pdn 1
