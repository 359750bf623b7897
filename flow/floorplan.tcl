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
if {[llength $core_size] == 2} {
  lassign $core_size core_width core_height
} else {
  set core_area [expr {($cell_area + $macro_area) / $core_utilization}]
  set core_width [expr {round(sqrt($core_area * $core_aspect) / $site_width) * $site_width}]
  set core_height [expr {round($core_area / $core_width / $row_height) * $row_height}]
}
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

foreach {name x y orient} $macro_places {
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  set inst [$block findInst $name]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "Macro %-45s %s at %.2f %.2f" $name $orient \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}

# Pins
# Clocks enter at the middle of their edges. The other groups are held to the edge stretch in
# front of the logic that serves them: the middle band for the streams, the gap between the
# macro pairs for the register port and the test pins.
set middle_x [snap_down [expr {$die_width / 2.0}] 0.46]
place_pin -pin_name clk -layer $pin_ver_layer -location [list $middle_x 0] -force_to_die_boundary
place_pin -pin_name reg_clk -layer $pin_ver_layer -location [list $middle_x $die_height] -force_to_die_boundary

proc port_names {pattern} {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_full_name $port]
  }
  return $names
}

set band_bottom [expr {$south_y + $macro_height + $macro_halo}]
set band_top [expr {$north_y - $macro_halo}]
set gap_left [expr {$west_pair_x + $macro_width + $macro_halo}]
set gap_right [expr {$east_pair_x - $macro_halo}]

set west_pins [port_names in_*]
set east_pins [port_names out_*]
set north_pins [lsearch -all -inline -not -exact [port_names reg_*] reg_clk]
set south_pins [concat [port_names scan_*] [port_names rst_n]]

set_io_pin_constraint -pin_names $west_pins -region left:$band_bottom-$band_top
set_io_pin_constraint -pin_names $east_pins -region right:$band_bottom-$band_top
set_io_pin_constraint -pin_names $north_pins -region top:$gap_left-$gap_right
set_io_pin_constraint -pin_names $south_pins -region bottom:$gap_left-$gap_right

place_pins -hor_layers $pin_hor_layer -ver_layers $pin_ver_layer -min_distance $pin_min_distance

save_stage floorplan 1
