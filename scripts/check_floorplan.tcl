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
set target_utilization 0.46
set utilization_tolerance 0.01
set target_aspect 1.6
set aspect_tolerance 0.05
set edge_channel 40.0
set clock_pin_tolerance 5.0
set chain_count 8
set expected_orientations {
  LB0 MX LB1 MX CS0 R0 CS1 R0
  LB3 R0 LB4 R0 CS2 MX CS3 MX
  LB2 R0
}
set orientation_names {R0 N MX FS MY FN R180 S}

if {[catch {

source [file join [file dirname [info script]] .. flow settings.tcl]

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
result [expr {$core_utilization == $target_utilization}] settings.utilization \
  "core_utilization $core_utilization"
result [expr {$core_aspect == $target_aspect}] settings.aspect "core_aspect $core_aspect"
result [expr {$macro_edge_channel >= $edge_channel}] settings.edge_channel \
  "macro_edge_channel $macro_edge_channel um"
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
# Utilization is taken at the scan swap, before placement adds buffers, with macros and without taps.
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set core_area [expr {$core_width * $core_height}]
set aspect [expr {$core_width / $core_height}]
result [expr {abs($aspect - $target_aspect) <= $aspect_tolerance}] outline.aspect \
  [format "core %.2f x %.2f um, aspect %.3f" $core_width $core_height $aspect]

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
    }
  }
}
close $listing
set utilization [expr {$floorplan_area / $core_area}]
result [expr {$floorplan_cells > 0 && abs($utilization - $target_utilization) <= $utilization_tolerance}] \
  outline.utilization [format "%.1f%% of the core at the floorplan (%d cells and macros)" \
  [expr {100 * $utilization}] $floorplan_cells]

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
  foreach {role orient} $expected_orientations {
    set actual [[$block findInst [dict get $roles $role]] getOrient]
    result [expr {$actual eq $orient}] macros.orientation.$role \
      "[dict get $roles $role] is [dict get $orientation_names $actual], planned [dict get $orientation_names $orient]"
  }
  set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]
  set north_row [lmap role {LB0 LB1 CS0 CS1} {centre $role}]
  set south_row [lmap role {LB3 LB4 CS2 CS3} {centre $role}]
  set north_ok [expr {[lsort -integer -index 0 $north_row] eq $north_row}]
  set south_ok [expr {[lsort -integer -index 0 $south_row] eq $south_row}]
  foreach place $north_row {
    set north_ok [expr {$north_ok && [lindex $place 1] > $middle_y}]
  }
  foreach place $south_row {
    set south_ok [expr {$south_ok && [lindex $place 1] < $middle_y}]
  }
  result $north_ok macros.north_row "LB0 LB1 CS0 CS1 from west to east in the north half"
  result $south_ok macros.south_row "LB3 LB4 CS2 CS3 from west to east in the south half"
  lassign [centre LB2] x y
  set west_ok [expr {$x < [lindex [centre LB1] 0] && $y < [lindex [centre LB0] 1] && $y > [lindex [centre LB3] 1]}]
  result $west_ok macros.west_middle "LB2 between the rows at the west edge"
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

set scan_flops [dict create]
set plain_flops {}
set bad_enables {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$inst findITerm SCD] ne "NULL"} {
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
result [expr {$chained == [dict size $scan_flops]}] scan.coverage \
  "$chained of [dict size $scan_flops] scan flops in the chains"

} message]} {
  result 0 check.run "the check stopped: $message"
}

finish
