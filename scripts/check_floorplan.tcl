# Floorplan and scan targets, held against the flow's settings and the placed DEF (openroad -exit)

set failures 0
set passes 0
set skips 0

proc result {ok name detail} {
  global failures passes
  if {$ok} {
    incr passes
    puts "PASS $name: $detail"
  } else {
    incr failures
    puts "FAIL $name: $detail"
  }
}

proc skip {name reason} {
  global skips
  incr skips
  puts "SKIP $name: $reason"
}

proc finish {} {
  global failures passes skips
  puts "$passes passed, $failures failed, $skips skipped"
  exit [expr {$failures > 0 ? 1 : 0}]
}

# Targets
set die_area_limit 5400000.0
set aspect_range {1.6 1.9}
set target_utilization 0.57
set utilization_tolerance 0.02
set edge_channel 40.0
set clock_pin_tolerance 5.0
set chain_count 8
set arrangement_orientations {
  band {LB0 MX LB1 MX CS0 R0 CS1 R0 LB3 R0 LB4 R0 CS2 MX CS3 MX LB2 R0}
  row {LB0 MX LB1 MX LB2 MX CS0 R0 LB3 R0 LB4 R0 CS2 MX CS3 MX CS1 R0}
}
set orientation_names {R0 N MX FS MY FN R180 S}
set spare_group_range {80 160}
set spare_reach_limit 150.0
set spare_spacing_limit 200.0
set spare_sample_step 10.0

if {[catch {

# A trial can hold its layout to a copy of the settings.
if {[info exists ::env(FLOW_SETTINGS)]} {
  source $::env(FLOW_SETTINGS)
} else {
  source [file join [file dirname [info script]] .. flow settings.tcl]
}

read_lef $::env(TECH_LEF)
read_lef $::env(STD_LEF)
read_lef $::env(SRAM_LEF)
read_def $::env(PLACED_DEF)

set db [ord::get_db]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

# Settings
result [expr {[llength $core_size] == 2}] settings.core_size "core_size $core_size"
result [dict exists $arrangement_orientations $macro_arrangement] settings.arrangement \
  "macro_arrangement $macro_arrangement"
result [expr {$macro_edge_channel >= $edge_channel}] settings.edge_channel \
  "macro_edge_channel $macro_edge_channel um"
result [expr {$macro_pair_gap >= $edge_channel}] settings.pair_gap "macro_pair_gap $macro_pair_gap um"
result [expr {$scan_chain_count == $chain_count}] settings.chains "scan_chain_count $scan_chain_count"

# Routing layers
# Signals and clock leaves stay on met1 to met4, and met5 is left to power and clock trunks.
proc layer_range {range} {
  global tech
  lassign [split $range -] low high
  return [list [[$tech findLayer $low] getRoutingLevel] [[$tech findLayer $high] getRoutingLevel]]
}
set met1_level [[$tech findLayer met1] getRoutingLevel]
set met4_level [[$tech findLayer met4] getRoutingLevel]
set met5_level [[$tech findLayer met5] getRoutingLevel]
lassign [layer_range $signal_layers] low high
result [expr {$low == $met1_level && $high == $met4_level}] layers.signal "signal_layers $signal_layers"
lassign [layer_range $clock_leaf_layers] low high
result [expr {$high <= $met4_level}] layers.clock_leaf "clock_leaf_layers $clock_leaf_layers"
lassign [layer_range $clock_trunk_layers] low high
result [expr {$low >= $met4_level && $high == $met5_level}] layers.clock_trunk \
  "clock_trunk_layers $clock_trunk_layers"

# Wires above met4, on a routed DEF, with the clock trunks left out. A via counts by its top layer.
source [file join [file dirname [info script]] clock_nets.tcl]
lassign [trace_clock_nets {clk reg_clk}] trunks leaves
set trunk_names [dict create]
foreach net $trunks {
  dict set trunk_names [$net getName] 1
}
set met5_signals 0
set met5_nets {}
set routed_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  incr routed_nets
  if {[dict exists $trunk_names [$net getName]]} {
    continue
  }
  set count 0
  foreach shape [wire_shapes $wire] {
    if {[[lindex $shape 1] getRoutingLevel] > $met4_level} {
      incr count
    }
  }
  if {$count > 0} {
    incr met5_signals $count
    lappend met5_nets [$net getName]
  }
}
# A placed DEF has no signal wires, and the routed layout is judged by check_met5.tcl.
if {$routed_nets == 0} {
  skip layers.met5_wires "no net of $::env(PLACED_DEF) has wires"
} else {
  result [expr {$met5_signals == 0}] layers.met5_wires \
    "$met5_signals shapes above met4 on [llength $met5_nets] nets other than the [llength $trunks] clock trunks [lrange $met5_nets 0 3], $routed_nets nets with wires"
}

# Outline
# The die is the core and a margin of whole sites and rows on every side.
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set die_area [expr {$die_width * $die_height}]
result [expr {$die_area <= $die_area_limit}] outline.die_area \
  [format "die %.2f x %.2f um, %.0f um2" $die_width $die_height $die_area]
set aspect [expr {$die_width / $die_height}]
lassign $aspect_range aspect_low aspect_high
result [expr {$aspect >= $aspect_low && $aspect <= $aspect_high}] outline.aspect \
  [format "die aspect %.3f" $aspect]

set core_width [um [$core dx]]
set core_height [um [$core dy]]
set core_area [expr {$core_width * $core_height}]
if {[llength $core_size] == 2} {
  lassign $core_size planned_width planned_height
  result [expr {abs($core_width - $planned_width) < 1e-3 && abs($core_height - $planned_height) < 1e-3}] \
    outline.core_size [format "core %.2f x %.2f um, planned %.2f x %.2f um" \
    $core_width $core_height $planned_width $planned_height]
} else {
  result 0 outline.core_size [format "core %.2f x %.2f um, no planned size" $core_width $core_height]
}

set row [lindex [$block getRows] 0]
set site_width [um [[$row getSite] getWidth]]
set row_height [um [[$row getSite] getHeight]]
set margin_x [expr {ceil($core_margin / $site_width - 1e-9) * $site_width}]
set margin_y [expr {ceil($core_margin / $row_height - 1e-9) * $row_height}]
set margins [list [um [expr {[$core xMin] - [$die xMin]}]] [um [expr {[$die xMax] - [$core xMax]}]] \
  [um [expr {[$core yMin] - [$die yMin]}]] [um [expr {[$die yMax] - [$core yMax]}]]]
set margins_ok 1
foreach margin $margins planned [list $margin_x $margin_x $margin_y $margin_y] {
  if {abs($margin - $planned) >= 1e-3} {
    set margins_ok 0
  }
}
result $margins_ok outline.margins [format "west, east, south, north %s um, planned %.2f um (%d sites) and %.2f um (%d rows)" \
  [join [lmap margin $margins {format %.2f $margin}] {, }] $margin_x [expr {round($margin_x / $site_width)}] \
  $margin_y [expr {round($margin_y / $row_height)}]]

# Utilization is taken at the scan swap, before placement adds buffers, with macros and spares and
# without taps.
set master_area [dict create]
set tap_masters [dict create]
foreach library [$db getLibs] {
  foreach master [$library getMasters] {
    dict set master_area [$master getName] [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master getType] eq "CORE_WELLTAP"} {
      dict set tap_masters [$master getName] 1
    }
  }
}
set floorplan_area 0.0
set floorplan_cells 0
set floorplan_spares 0
set components 0
set listing [open $::env(FLOORPLAN_DEF)]
while {[gets $listing line] >= 0} {
  if {[regexp {^COMPONENTS } $line]} {
    set components 1
  } elseif {[regexp {^END COMPONENTS} $line]} {
    break
  } elseif {$components && [regexp {^\s*-\s+(\S+)\s+(\S+)} $line -> name master]} {
    if {![dict exists $master_area $master]} {
      error "Unknown master $master in $::env(FLOORPLAN_DEF)"
    }
    if {![dict exists $tap_masters $master]} {
      set floorplan_area [expr {$floorplan_area + [dict get $master_area $master]}]
      incr floorplan_cells
      if {[string match ${spare_prefix}* $name]} {
        incr floorplan_spares
      }
    }
  }
}
close $listing
set utilization [expr {$floorplan_area / $core_area}]
result [expr {$floorplan_cells > 0 && abs($utilization - $target_utilization) <= $utilization_tolerance}] \
  outline.utilization [format "%.1f%% of the core at the scan swap (%d cells and macros, %d of them spares)" \
  [expr {100 * $utilization}] $floorplan_cells $floorplan_spares]

set placed_area 0.0
foreach inst [$block getInsts] {
  set placed_area [expr {$placed_area + [dict get $master_area [[$inst getMaster] getName]]}]
}
puts [format "INFO placed utilization %.1f%% with taps and buffers" [expr {100 * $placed_area / $core_area}]]

# Macros
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
result [expr {[llength $macros] == 9}] macros.count "[llength $macros] macros"

set grid [$tech getManufacturingGrid]
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set legal [expr {[$box xMin] % $grid == 0 && [$box yMin] % $grid == 0 \
    && [$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] \
    && [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax] \
    && [$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
  result $legal macros.legal.$name [format "at %.3f %.3f, %s" [um [$box xMin]] [um [$box yMin]] \
    [$inst getPlacementStatus]]

  # Faces with signal pins, in die coordinates
  set faces [dict create]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [$iterm getBBox]
    if {[$pin xMin] == [$box xMin]} { dict set faces west 1 }
    if {[$pin xMax] == [$box xMax]} { dict set faces east 1 }
    if {[$pin yMin] == [$box yMin]} { dict set faces south 1 }
    if {[$pin yMax] == [$box yMax]} { dict set faces north 1 }
  }
  set distances [dict create \
    west [um [expr {[$box xMin] - [$core xMin]}]] east [um [expr {[$core xMax] - [$box xMax]}]] \
    south [um [expr {[$box yMin] - [$core yMin]}]] north [um [expr {[$core yMax] - [$box yMax]}]]]
  foreach face [lsort [dict keys $faces]] {
    set distance [dict get $distances $face]
    result [expr {$distance >= $edge_channel - 1e-6}] macros.channel.$name.$face \
      [format "%.2f um to the core edge" $distance]
  }
}

# Channels between macros that face each other
foreach first $macros {
  foreach second $macros {
    if {[string compare [$first getName] [$second getName]] >= 0} {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    set overlap_x [expr {min([$a xMax], [$b xMax]) - max([$a xMin], [$b xMin])}]
    set overlap_y [expr {min([$a yMax], [$b yMax]) - max([$a yMin], [$b yMin])}]
    if {$overlap_x > 0 && $overlap_y > 0} {
      result 0 macros.overlap "[$first getName] and [$second getName]"
    } elseif {$overlap_y > 0} {
      set gap [um [expr {-$overlap_x}]]
      result [expr {$gap >= $edge_channel}] macros.gap "[format %.1f $gap] um between [$first getName] and [$second getName]"
    } elseif {$overlap_x > 0} {
      set gap [um [expr {-$overlap_y}]]
      result [expr {$gap >= $edge_channel}] macros.gap "[format %.1f $gap] um between [$first getName] and [$second getName]"
    }
  }
}

# Roles and orientations
set line_buffers {}
set cost_slices {}
foreach inst $macros {
  if {[string match $line_buffer_pattern [$inst getName]]} {
    lappend line_buffers [$inst getName]
  } elseif {[string match $cost_slice_pattern [$inst getName]]} {
    lappend cost_slices [$inst getName]
  }
}
set roles [dict create]
foreach name [lsort -dictionary $line_buffers] index {0 1 2 3 4} {
  dict set roles LB$index $name
}
foreach name [lsort -dictionary $cost_slices] index {0 1 2 3} {
  dict set roles CS$index $name
}
result [expr {[dict size $roles] == 9 && [llength $line_buffers] == 5 && [llength $cost_slices] == 4}] \
  macros.roles "[llength $line_buffers] line buffers, [llength $cost_slices] cost slices"

if {[dict size $roles] == 9} {
  proc centre {role} {
    global roles block
    set box [[$block findInst [dict get $roles $role]] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  # LB2 sits at the west end of the band, or takes the north row's third place and sends CS1 to
  # the band's east end.
  if {$macro_arrangement eq "row"} {
    set north_roles {LB0 LB1 LB2 CS0}
    set band_role CS1
  } else {
    set north_roles {LB0 LB1 CS0 CS1}
    set band_role LB2
  }
  set south_roles {LB3 LB4 CS2 CS3}
  set expected_orientations {}
  if {[dict exists $arrangement_orientations $macro_arrangement]} {
    set expected_orientations [dict get $arrangement_orientations $macro_arrangement]
  }
  foreach {role orient} $expected_orientations {
    set actual [[$block findInst [dict get $roles $role]] getOrient]
    result [expr {$actual eq $orient}] macros.orientation.$role \
      "[dict get $roles $role] is [dict get $orientation_names $actual], planned [dict get $orientation_names $orient]"
  }
  set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]
  set north_row [lmap role $north_roles {centre $role}]
  set south_row [lmap role $south_roles {centre $role}]
  set north_ok [expr {[lsort -integer -index 0 $north_row] eq $north_row}]
  set south_ok [expr {[lsort -integer -index 0 $south_row] eq $south_row}]
  foreach place $north_row {
    set north_ok [expr {$north_ok && [lindex $place 1] > $middle_y}]
  }
  foreach place $south_row {
    set south_ok [expr {$south_ok && [lindex $place 1] < $middle_y}]
  }
  result $north_ok macros.north_row "$north_roles from west to east in the north half"
  result $south_ok macros.south_row "$south_roles from west to east in the south half"
  lassign [centre $band_role] x y
  set between [expr {$y < [lindex [centre LB0] 1] && $y > [lindex [centre LB3] 1]}]
  if {$band_role eq "LB2"} {
    result [expr {$between && $x < [lindex [centre LB1] 0]}] macros.west_middle \
      "LB2 between the rows at the west edge"
  } else {
    set others [lmap role {LB0 LB1 LB2 LB3 LB4 CS2} {lindex [centre $role] 0}]
    result [expr {$between && $x > [tcl::mathfunc::max {*}$others]}] macros.east_middle \
      "CS1 between the rows at the east edge"
  }
}

# Pins
proc pin_side {bterm} {
  global die
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    return none
  }
  set box [[lindex $pins 0] getBBox]
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box yMax] >= [$die yMax]} { return north }
  return inside
}
set side_rules {
  in_* west out_* east reg_* north scan_* south clk south rst_n south
}
set wrong_side {}
set high_pins {}
set unplaced {}
set edge_pins [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set side [pin_side $bterm]
  if {$side eq "none"} {
    lappend unplaced $name
    continue
  }
  set expected ""
  foreach {pattern edge} $side_rules {
    if {[string match $pattern $name]} {
      set expected $edge
      break
    }
  }
  if {$side ne $expected} {
    lappend wrong_side "$name ($side, planned $expected)"
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set along [expr {$side in {west east} ? [$box yMin] + [$box yMax] : [$box xMin] + [$box xMax]}]
  dict lappend edge_pins $side [list $name $along]
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $met4_level} {
        lappend high_pins $name
      }
    }
  }
}
result [expr {[llength $unplaced] == 0}] pins.placed "[llength $unplaced] without a pin [lrange $unplaced 0 4]"
result [expr {[llength $wrong_side] == 0}] pins.sides \
  "[llength $wrong_side] on the wrong edge [lrange $wrong_side 0 4]"
result [expr {[llength $high_pins] == 0}] pins.layers "[llength $high_pins] above met4"

# Pin order along each edge, west and east from south to north, north and south from west to east,
# against release 1's listing (edge, name, layer, position)
set planned_pins [dict create]
set listing [open $pin_order_file]
foreach line [split [read $listing] \n] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  if {[llength $line] != 4 || [lindex $line 0] ni {north east south west} || ![string is double -strict [lindex $line 3]]} {
    error "Unexpected line in $pin_order_file: $line"
  }
  dict lappend planned_pins [lindex $line 0] [list [lindex $line 1] [lindex $line 3]]
}
close $listing
foreach edge {west east north south} {
  set planned {}
  if {[dict exists $planned_pins $edge]} {
    set planned [lmap pin [lsort -real -index 1 [dict get $planned_pins $edge]] {lindex $pin 0}]
  }
  set placed {}
  if {[dict exists $edge_pins $edge]} {
    set placed [lmap pin [lsort -integer -index 1 [dict get $edge_pins $edge]] {lindex $pin 0}]
  }
  set first ""
  foreach want $planned have $placed {
    if {$want ne $have} {
      set first ", first difference: [expr {$have eq "" ? "no pin" : $have}] where release 1 has [expr {$want eq "" ? "no pin" : $want}]"
      break
    }
  }
  result [expr {[llength $planned] > 0 && $placed eq $planned}] pins.order.$edge \
    "[llength $placed] pins, [llength $planned] in release 1's order$first"
}

foreach {name edge} {clk south reg_clk north} {
  set bterm [$block findBTerm $name]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set offset [um [expr {([$box xMin] + [$box xMax]) / 2 - ([$die xMin] + [$die xMax]) / 2}]]
  result [expr {[pin_side $bterm] eq $edge && abs($offset) <= $clock_pin_tolerance}] pins.middle.$name \
    [format "%s edge, %.2f um from the middle" [pin_side $bterm] $offset]
}

foreach net_name [list $power_net $ground_net] {
  set bterm [$block findBTerm $net_name]
  set sides [dict create]
  set shapes 0
  if {$bterm ne "NULL"} {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        incr shapes
        if {[$box yMin] <= [$die yMin]} {
          dict incr sides south
        } elseif {[$box yMax] >= [$die yMax]} {
          dict incr sides north
        } else {
          dict incr sides other
        }
      }
    }
  }
  result [expr {$shapes > 0 && [lsort [dict keys $sides]] eq {north south}}] pins.supply.$net_name \
    "$shapes shapes: $sides"
}

# Scan chains
set synchronizers [dict create]
set listing [open $::env(SYNCHRONIZERS)]
foreach line [split [read $listing] \n] {
  if {[string trim $line] ne ""} {
    dict set synchronizers [string trim $line] 1
  }
}
close $listing
proc plain {name} {
  return [string map {\\ ""} $name]
}

proc is_buffer {inst} {
  return [regexp {__(buf|clkbuf|dlygate|dlymetal|clkdlybuf)} [[$inst getMaster] getName]]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Port behind a pin, through buffers, inverters and clock gates
proc source_port {iterm} {
  set net [$iterm getNet]
  set inverted 0
  for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return [list [[lindex [$net getBTerms] 0] getName] $inverted]
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return [list none $inverted]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match *clkp_* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[is_buffer $inst] || [string match *inv_* $master]} {
      if {[string match *inv_* $master]} {
        set inverted [expr {!$inverted}]
      }
      set net [[$inst findITerm A] getNet]
    } else {
      return [list "[$inst getName]" $inverted]
    }
  }
  return [list none $inverted]
}

# Scan inputs and ports reached from a net through buffers and inverters, with the number of
# inversions on the way
proc scan_loads {net} {
  set found {}
  set pending [list [list $net 0]]
  set seen [dict create]
  while {[llength $pending] > 0} {
    lassign [lindex $pending 0] net inverted
    set pending [lrange $pending 1 end]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match "$::scan_out_port\\\[*" [$bterm getName]]} {
        lappend found [list port [$bterm getName] $inverted]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend found [list flop $inst $inverted]
      } elseif {[is_buffer $inst] || [string match *__inv_* $master] || [string match *__clkinv_* $master]} {
        set output [$inst findITerm [expr {[is_buffer $inst] ? "X" : "Y"}]]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          set parity [expr {[is_buffer $inst] ? $inverted : !$inverted}]
          lappend pending [list [$output getNet] $parity]
        }
      }
    }
  }
  return $found
}

# Spare flops are followed too, so that a chain that reaches one is seen, but their enables are tied.
set scan_flops [dict create]
set spare_flops {}
set plain_flops {}
set bad_enables {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$inst findITerm SCD] ne "NULL" && [string match ${spare_prefix}* [$inst getName]]} {
    dict set scan_flops $inst 0
    lappend spare_flops $inst
  } elseif {[$inst findITerm SCD] ne "NULL"} {
    dict set scan_flops $inst 0
    lassign [source_port [$inst findITerm SCE]] port inverted
    if {$port ne $scan_enable_port || $inverted} {
      lappend bad_enables [$inst getName]
    }
  } elseif {[$master isSequential] && ![$master isBlock] && ![string match *clkp_* [$master getName]]} {
    lappend plain_flops [plain [$inst getName]]
  }
}
result [expr {[llength $bad_enables] == 0}] scan.enable \
  "[llength $bad_enables] scan flops whose SCE is not $scan_enable_port [lrange $bad_enables 0 3]"

set unswapped {}
foreach name $plain_flops {
  if {![dict exists $synchronizers $name]} {
    lappend unswapped $name
  }
}
result [expr {[llength $unswapped] == 0}] scan.swapped \
  "[llength $unswapped] plain flops outside the synchronizers [lrange $unswapped 0 3]"
set synchronizer_scan 0
dict for {inst unused} $scan_flops {
  if {[dict exists $synchronizers [plain [$inst getName]]]} {
    incr synchronizer_scan
  }
}
result [expr {$synchronizer_scan == 0 && [dict size $synchronizers] > 0}] scan.synchronizers \
  "[dict size $synchronizers] synchronizer flops listed, $synchronizer_scan of them scan flops"

set chained 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set scan_in [$block findBTerm "$scan_in_port\[$chain\]"]
  set scan_out_name "$scan_out_port\[$chain\]"
  if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
    result 0 scan.chain$chain "no $scan_in_port\[$chain\]"
    continue
  }
  set loads [scan_loads [$scan_in getNet]]
  set length 0
  set domains [dict create]
  set problems {}
  while {1} {
    if {[llength $loads] != 1} {
      lappend problems "fans out to [llength $loads] scan inputs after $length flops"
      break
    }
    lassign [lindex $loads 0] kind item inverted
    if {$inverted} {
      lappend problems "inverted before [expr {$kind eq "port" ? $item : [$item getName]}]"
    }
    if {$kind eq "port"} {
      if {$item ne $scan_out_name} {
        lappend problems "ends at $item"
      }
      break
    }
    if {[dict get $scan_flops $item] != 0} {
      lappend problems "meets [$item getName] twice"
      break
    }
    dict set scan_flops $item [expr {$chain + 1}]
    incr length
    incr chained
    if {[dict exists $synchronizers [plain [$item getName]]]} {
      lappend problems "holds synchronizer flop [$item getName]"
    }
    lassign [source_port [$item findITerm CLK]] clock inverted
    set edge [expr {[string match *sdfrtn* [[$item getMaster] getName]] != $inverted ? "falling" : "rising"}]
    dict incr domains "$clock $edge"
    set q [$item findITerm Q]
    if {[$q getNet] eq "NULL"} {
      lappend problems "[$item getName] drives nothing"
      break
    }
    set loads [scan_loads [$q getNet]]
  }
  set domain_list [dict keys $domains]
  if {[llength $domain_list] != 1} {
    lappend problems "mixes clock domains $domains"
  }
  result [expr {[llength $problems] == 0 && $length > 0}] scan.chain$chain \
    "$length flops on [join $domain_list {, }] [join $problems {; }]"
}
set chained_spares 0
foreach inst $spare_flops {
  if {[dict get $scan_flops $inst] != 0} {
    incr chained_spares
  }
}
set functional_flops [expr {[dict size $scan_flops] - [llength $spare_flops]}]
result [expr {$chained - $chained_spares == $functional_flops}] scan.coverage \
  "[expr {$chained - $chained_spares}] of $functional_flops scan flops outside the spares in the chains"

# Spare cells
# A group is a tie cell and the spares on its low output, and its place is the middle of its cells.
proc has_load {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return 0
  }
  if {[llength [$net getBTerms]] > 0} {
    return 1
  }
  foreach other [$net getITerms] {
    if {[$other getId] != [$iterm getId]} {
      return 1
    }
  }
  return 0
}

set tie_drivers [dict create]
set spares {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $spare_tie_cell} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        dict set tie_drivers [[$iterm getNet] getName] $iterm
      }
    }
  }
  if {[string match ${spare_prefix}* [$inst getName]]} {
    lappend spares $inst
  }
}

# Spares that a change in metal has put to use, listed in USED_SPARES, are held to their list:
# each is wired into the logic, and every other spare keeps its tie and open output.
set used_spares [dict create]
if {[info exists ::env(USED_SPARES)] && $::env(USED_SPARES) ne ""} {
  set listing [open $::env(USED_SPARES)]
  foreach line [split [read $listing] \n] {
    if {[string trim $line] ne ""} {
      dict set used_spares [string trim $line] 0
    }
  }
  close $listing
  if {[dict size $used_spares] == 0} {
    error "$::env(USED_SPARES) lists no spare"
  }
}

# Ties and loads
set planned_masters [lsort [concat [dict values $spare_cells] [list $spare_tie_cell]]]
set groups [dict create]
set bad_ties {}
set bad_outputs {}
set idle_used {}
set spare_area 0.0
foreach inst $spares {
  set name [$inst getName]
  set master_name [[$inst getMaster] getName]
  set spare_area [expr {$spare_area + [dict get $master_area $master_name]}]
  if {[dict exists $used_spares $name]} {
    dict set used_spares $name 1
    dict lappend groups "[regsub {_[a-z0-9]+$} $name {}]_tie_lo" $inst
    set wired 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm getSigType] in {POWER GROUND} || $net eq "NULL"} {
        continue
      }
      if {[$iterm isOutputSignal] ? [has_load $iterm] : ![dict exists $tie_drivers [$net getName]]} {
        set wired 1
      }
    }
    if {!$wired} {
      lappend idle_used $name
    }
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin "$name/[[$iterm getMTerm] getName]"
    set net [$iterm getNet]
    if {$master_name eq $spare_tie_cell && [[$iterm getMTerm] getName] eq "LO"} {
      if {$net eq "NULL" || ![string match ${spare_prefix}* [$net getName]] || [llength [$net getBTerms]] > 0} {
        lappend bad_ties $pin
        continue
      }
      dict lappend groups [$net getName] $inst
      foreach load [$net getITerms] {
        if {[$load getId] != [$iterm getId] && ![string match ${spare_prefix}* [[$load getInst] getName]]} {
          lappend bad_ties "[[$load getInst] getName]/[[$load getMTerm] getName] on [$net getName]"
        }
      }
    } elseif {[$iterm isOutputSignal]} {
      if {[has_load $iterm]} {
        lappend bad_outputs $pin
      }
    } elseif {$net eq "NULL" || ![dict exists $tie_drivers [$net getName]]} {
      lappend bad_ties $pin
    } else {
      set driver [dict get $tie_drivers [$net getName]]
      if {[[$driver getMTerm] getName] ne "LO" || ![string match ${spare_prefix}* [[$driver getInst] getName]] \
          || ![string match ${spare_prefix}* [$net getName]]} {
        lappend bad_ties $pin
      } else {
        dict lappend groups [$net getName] $inst
      }
    }
  }
}
if {[dict size $used_spares] > 0} {
  set missing [dict keys [dict filter $used_spares value 0]]
  result [expr {[llength $missing] == 0 && [llength $idle_used] == 0}] spares.used \
    "[dict size $used_spares] listed spares in use, [llength $missing] not in the layout [lrange $missing 0 3],\
 [llength $idle_used] still tied with an open output [lrange $idle_used 0 3]"
}
result [expr {[llength $spares] > 0 && [llength $bad_ties] == 0}] spares.ties \
  "[llength $bad_ties] spare inputs off a spare tie net driven by a $spare_tie_cell low output [lrange $bad_ties 0 3]"
result [expr {[llength $spares] > 0 && [llength $bad_outputs] == 0}] spares.outputs \
  "[llength $bad_outputs] spare outputs with a load [lrange $bad_outputs 0 3]"

# Groups and their places
set centres {}
set incomplete {}
dict for {net members} $groups {
  set members [lsort -unique $members]
  set masters [lsort [lmap inst $members {[$inst getMaster] getName}]]
  if {$masters ne $planned_masters} {
    lappend incomplete $net
  }
  set boxes [lmap inst $members {$inst getBBox}]
  set x_low [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
  set x_high [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
  set y_low [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
  set y_high [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
  lappend centres [list [um [expr {($x_low + $x_high) / 2}]] [um [expr {($y_low + $y_high) / 2}]]]
}
lassign $spare_group_range low_count high_count
result [expr {[llength $incomplete] == 0 && [llength $centres] >= $low_count && [llength $centres] <= $high_count}] \
  spares.groups [format "%d groups with %d spares, %.0f um2, %d of them not the planned %d cells %s" \
  [llength $centres] [llength $spares] $spare_area [llength $incomplete] [llength $planned_masters] \
  [lrange $incomplete 0 3]]

# Reach from the rows, sampled on a square grid
set row_spans [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax]]
}
set step [expr {round($spare_sample_step * $dbu)}]
set farthest 0.0
set farthest_point {}
set sampled 0
for {set y [expr {[$core yMin] + $step / 2}]} {$y < [$core yMax]} {incr y $step} {
  set spans {}
  dict for {bottom row_list} $row_spans {
    if {$y >= $bottom && $y < $bottom + round($row_height * $dbu)} {
      set spans $row_list
      break
    }
  }
  for {set x [expr {[$core xMin] + $step / 2}]} {$x < [$core xMax]} {incr x $step} {
    set inside 0
    foreach span $spans {
      if {$x >= [lindex $span 0] && $x < [lindex $span 1]} {
        set inside 1
        break
      }
    }
    if {!$inside} {
      continue
    }
    incr sampled
    set point_x [um $x]
    set point_y [um $y]
    set nearest inf
    foreach centre $centres {
      set nearest [expr {min($nearest, hypot([lindex $centre 0] - $point_x, [lindex $centre 1] - $point_y))}]
    }
    if {$nearest > $farthest} {
      set farthest $nearest
      set farthest_point [format "%.1f %.1f um" $point_x $point_y]
    }
  }
}
result [expr {$sampled > 0 && $farthest <= $spare_reach_limit}] spares.reach \
  [format "%d row points every %.0f um, farthest %.1f um from a group (at %s)" $sampled $spare_sample_step \
  $farthest $farthest_point]

set widest 0.0
set widest_group {}
foreach centre $centres {
  set closest inf
  foreach other $centres {
    if {$other ne $centre} {
      set closest [expr {min($closest, hypot([lindex $other 0] - [lindex $centre 0], [lindex $other 1] - [lindex $centre 1]))}]
    }
  }
  if {$closest > $widest} {
    set widest $closest
    set widest_group [format "%.1f %.1f um" {*}$centre]
  }
}
result [expr {[llength $centres] > 1 && $widest <= $spare_spacing_limit}] spares.pitch \
  [format "nearest neighbour of every group within %.1f um (widest at %s)" $widest $widest_group]

# Names
# A cell whose every input hangs on a tie cell and whose outputs drive nothing is a spare, whatever
# its name, and so is a tie cell that feeds only such cells.
set lookalikes {}
set spare_like [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [[$inst getMaster] getName] eq $spare_tie_cell} {
    continue
  }
  set inputs 0
  set tied 1
  set loaded 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isInputSignal]} {
      incr inputs
      if {[$iterm getNet] eq "NULL" || ![dict exists $tie_drivers [[$iterm getNet] getName]]} {
        set tied 0
      }
    } elseif {[$iterm isOutputSignal] && [has_load $iterm]} {
      set loaded 1
    }
  }
  if {$inputs > 0 && $tied && !$loaded} {
    dict set spare_like [$inst getName] 1
    if {![string match ${spare_prefix}* [$inst getName]]} {
      lappend lookalikes [$inst getName]
    }
  }
}
dict for {net_name driver} $tie_drivers {
  set tie [$driver getInst]
  if {[string match ${spare_prefix}* [$tie getName]]} {
    continue
  }
  set feeds_spares 1
  foreach iterm [[$driver getNet] getITerms] {
    if {[$iterm getId] != [$driver getId] && ![dict exists $spare_like [[$iterm getInst] getName]]} {
      set feeds_spares 0
    }
  }
  if {$feeds_spares && [llength [[$driver getNet] getBTerms]] == 0} {
    lappend lookalikes [$tie getName]
  }
}
result [expr {[llength $lookalikes] == 0}] spares.names \
  "[llength $lookalikes] tied cells without loads whose name lacks $spare_prefix [lrange $lookalikes 0 3]"

# Placement, scan and clock of the spares
set loose {}
foreach inst $spares {
  set box [$inst getBBox]
  set on_row 0
  if {[dict exists $row_spans [$box yMin]]} {
    foreach span [dict get $row_spans [$box yMin]] {
      if {[$box xMin] >= [lindex $span 0] && [$box xMax] <= [lindex $span 1] \
          && ([$box xMin] - [lindex $span 0]) % round($site_width * $dbu) == 0} {
        set on_row 1
      }
    }
  }
  if {![$inst isFixed] || !$on_row} {
    lappend loose "[$inst getName] ([$inst getPlacementStatus])"
  }
}
result [expr {[llength $spares] > 0 && [llength $loose] == 0}] spares.fixed \
  "[llength $loose] spares not fixed on a row site [lrange $loose 0 3]"

proc tied_low {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL" || ![dict exists $::tie_drivers [$net getName]]} {
    return 0
  }
  return [expr {[[[dict get $::tie_drivers [$net getName]] getMTerm] getName] eq "LO"}]
}
set chained_spare_flops {}
set clocked_spare_flops {}
# A used spare flop stays off the chains too: its scan pins are tied and no scan input reads it.
# Its clock comes from a leaf of the tree.
proc feeds_scan_input {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach load [$net getITerms] {
    if {[[$load getMTerm] getName] eq "SCD"} {
      return 1
    }
  }
  return 0
}
foreach inst $spare_flops {
  set used [dict exists $used_spares [$inst getName]]
  if {[dict get $scan_flops $inst] != 0 || ![tied_low [$inst findITerm SCD]] || ![tied_low [$inst findITerm SCE]]
      || ($used ? [feeds_scan_input [$inst findITerm Q]] : [has_load [$inst findITerm Q]])} {
    lappend chained_spare_flops [$inst getName]
  }
  set clock [[$inst findITerm CLK] getNet]
  if {$used ? ($clock eq "NULL" || [$clock getSigType] ne "CLOCK") : ![tied_low [$inst findITerm CLK]]} {
    lappend clocked_spare_flops [$inst getName]
  }
}
result [expr {[llength $spare_flops] > 0 && [llength $chained_spare_flops] == 0}] spares.scan \
  "[llength $chained_spare_flops] of [llength $spare_flops] spare flops on a chain, scan pins not tied or output read\
 ([dict size $used_spares] spares listed as used) [lrange $chained_spare_flops 0 3]"
result [expr {[llength $spare_flops] > 0 && [llength $clocked_spare_flops] == 0}] spares.clock \
  "[llength $clocked_spare_flops] of [llength $spare_flops] spare flops with a clock pin not tied low, or used\
 and off the clock [lrange $clocked_spare_flops 0 3]"

} message]} {
  result 0 check.run "the check stopped: $message"
}

finish
