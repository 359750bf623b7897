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
add_pdn_stripe -grid core -layer met5 -width $strap_met5_width -pitch $strap_met5_pitch \
  -offset $strap_met5_offset
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# Macro grid
define_pdn_grid -name sram -macro -cells $macro_master -halo [list $macro_halo $macro_halo] \
  -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen

# Block supply pins
# pdngen makes a pin where each met4 strap meets the die edge, and the core's met4 straps run
# north to south, so the grid is fed from those two edges alone.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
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
set tech [ord::get_db_tech]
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
