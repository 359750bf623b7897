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
foreach net_name [list $power_net $ground_net] {
  set shapes 0
  foreach pin [[$block findBTerm $net_name] getBPins] {
    incr shapes [llength [$pin getBoxes]]
  }
  puts "Supply pin shapes of $net_name: $shapes"
}

check_supply_pins
check_power_grid -net $power_net
check_power_grid -net $ground_net

save_stage pdn 1
