# Release 1.2 on the routed database of release 1.1

set corner_timing 1
source [file join [file dirname [info script]] .. flow load.tcl]
source [file join [file dirname [info script]] .. scripts clock_nets.tcl]
set ::clock_tree_built 1

set base_dir $::env(BASE_FLOW_DIR)
set flow_dir $::env(FLOW_DIR)
file mkdir [file join $flow_dir reports]

read_db [file join $base_dir final.odb]
read_stage_constraints
set_layer_ranges
keep_clock_trunks
foreach corner $timing_corners {
  read_spef -corner $corner [file join $base_dir final.$corner.spef]
}
puts [format "ECO: release 1.1 worst setup slack %.3f ns, worst hold slack %.3f ns" \
  [sta::worst_slack -max] [sta::worst_slack -min]]

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Tree nets are held with dont_touch, which a new pin on them has to get past.
proc attach {iterm net} {
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $kept
}

proc is_flop {inst} {
  return [regexp {__s?df[a-z]*_[0-9]+$} [[$inst getMaster] getName]]
}

# Cells of release 1.1
# Registers are found by their names without the type suffix, as both netlists name them.
set base_cells [dict create]
set registers [dict create]
foreach inst [$block getInsts] {
  dict set base_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
    [$inst getPlacementStatus]]
  if {[is_flop $inst]} {
    dict set registers [lindex [split [plain_name [$inst getName]] \$] 0] $inst
  }
}

set_placement_padding -global -left $cell_padding -right $cell_padding
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set_global_routing_layer_adjustment met1-met4 $routing_adjustment
global_route -start_incremental

# Fill comes out so that the new cells find room, and goes back before the route.
foreach inst [$block getInsts] {
  if {[string match "${filler_prefix}*" [$inst getName]]} {
    odb::dbInst_destroy $inst
  }
}

# Cone list
set cone_lines {}
set listing [open $::env(ECO_CONES)]
foreach line [split [read $listing] \n] {
  if {$line ne "" && ![string match #* $line]} {
    lappend cone_lines $line
  }
}
close $listing

# Nets of a buffer tree, from its root down, without the inverting stages
proc tree_nets {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {__(buf|clkbuf)_[0-9]+$} [[$driver getMaster] getName]]} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  set nets {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    lappend nets $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {__(buf|clkbuf)_[0-9]+$} [[$inst getMaster] getName]]} {
        lappend pending [[$inst findITerm X] getNet]
      }
    }
  }
  return $nets
}

proc driver_place {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [center [$iterm getInst]]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return ""
}

# Signals of release 1.1 that the cones read
# A port read through an input buffer is taken behind the buffer. A port that release 1.1 left
# unread gets a buffer of its own, like the other inputs.
set input_master [$db findMaster sky130_fd_sc_hd__buf_2]
set new_cells {}
set new_nets [dict create]
set input_buffers 0

proc existing_net {reference} {
  global block registers input_master new_cells input_buffers
  lassign [split $reference :] kind name
  switch $kind {
    q {
      if {![dict exists $registers $name]} {
        error "ECO: no register $name in the database"
      }
      return [[[dict get $registers $name] findITerm Q] getNet]
    }
    port {
      set bterm [$block findBTerm $name]
      if {$bterm eq "NULL"} {
        error "ECO: no port $name"
      }
      set net [$bterm getNet]
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          lappend loads [$iterm getInst]
        }
      }
      if {[llength $loads] == 1 && [regexp {__buf_[0-9]+$} [[[lindex $loads 0] getMaster] getName]]} {
        return [[[lindex $loads 0] findITerm X] getNet]
      }
      if {[llength $loads] > 0} {
        error "ECO: port $name has loads but no single input buffer"
      }
      set buffer [odb::dbInst_create $block $input_master "eco1_input[incr input_buffers]"]
      lappend new_cells $buffer
      set buffered [odb::dbNet_create $block "eco1_input${input_buffers}_net"]
      attach [$buffer findITerm A] $net
      [$buffer findITerm X] connect $buffered
      return $buffered
    }
    macro {
      lassign [split $name /] instance pin
      set inst [$block findInst [db_name $instance]]
      if {$inst eq "NULL"} {
        error "ECO: no macro $instance"
      }
      return [[$inst findITerm $pin] getNet]
    }
  }
  error "ECO: cannot resolve $reference"
}

# New registers and gates
# Registers keep the names of the patched netlist and become scan flops. Gates are named eco1_ and
# their number there, nets eco1_net_ and the cone's number.
set made [dict create]
set deferred {}
set touched [dict create]

proc cone_net {reference} {
  global block new_nets
  lassign [split $reference :] kind name
  if {$kind eq "n"} {
    if {![dict exists $new_nets $name]} {
      dict set new_nets $name [odb::dbNet_create $block "eco1_net_$name"]
    }
    return [dict get $new_nets $name]
  }
  if {$kind eq "new"} {
    if {![dict exists $new_nets $reference]} {
      dict set new_nets $reference [odb::dbNet_create $block [db_name $name]]
    }
    return [dict get $new_nets $reference]
  }
  return [existing_net $reference]
}

foreach line $cone_lines {
  set pins [lassign $line kind name master]
  if {$kind eq "register"} {
    set master [scan_twin_of $master]
    set inst [odb::dbInst_create $block [$db findMaster $master] [db_name $name]]
    [$inst findITerm Q] connect [cone_net new:[lindex [split $name \$] 0]]
  } elseif {$kind eq "gate"} {
    set inst [odb::dbInst_create $block [$db findMaster $master] "eco1_[string trim $name _]"]
  } else {
    continue
  }
  if {$inst eq "NULL"} {
    error "ECO: cannot make $name ($master)"
  }
  lappend new_cells $inst
  dict set made $name $inst
  foreach pin $pins {
    lassign [split $pin =] pin_name reference
    if {[regexp {^(clock|reset):} $reference]} {
      lappend deferred [list $inst $pin_name $reference]
      continue
    }
    set net [cone_net $reference]
    attach [$inst findITerm $pin_name] $net
    dict set touched [$net getName] $net
  }
}

# Registers whose next state changes take their data from the new cones.
set released {}
foreach line $cone_lines {
  lassign $line kind name pin reference
  if {$kind ne "retarget"} {
    continue
  }
  set inst [$block findInst [db_name $name]]
  if {$inst eq "NULL"} {
    error "ECO: no register $name to retarget"
  }
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  lappend released $old
  dict set touched [$old getName] $old
  set kept [$old isDoNotTouch]
  $old setDoNotTouch 0
  $iterm disconnect
  $old setDoNotTouch $kept
  set net [cone_net $reference]
  $iterm connect $net
  dict set touched [$net getName] $net
}
puts "ECO: [llength $new_cells] cells added, [llength $released] register inputs moved to new cones"

# Gates that fed only the moved inputs
# Antenna diodes count as no load. A cell goes when none of its outputs has a load left, and its
# inputs are then looked at in turn.
set removed {}
proc net_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getType] ne "CORE_ANTENNACELL"} {
      incr loads
    }
  }
  return [expr {$loads + [llength [$net getBTerms]]}]
}

set pending [lmap net $released {$net getName}]
while {[llength $pending] > 0} {
  set net [$block findNet [lindex $pending 0]]
  set pending [lrange $pending 1 end]
  if {$net eq "NULL" || [net_loads $net] > 0} {
    continue
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      lappend drivers $inst
    } elseif {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"} {
      lappend removed [$inst getName]
      odb::dbInst_destroy $inst
    }
  }
  foreach inst $drivers {
    if {[is_flop $inst] || [[$inst getMaster] isBlock]} {
      error "ECO: register or macro [$inst getName] would be left without loads"
    }
    set dead 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [net_loads [$iterm getNet]] > 0} {
        set dead 0
      }
    }
    if {!$dead} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set input [$iterm getNet]
      if {$input ne "NULL" && [$input getSigType] ni {POWER GROUND}} {
        dict set touched [$input getName] $input
        if {[$iterm isInputSignal]} {
          lappend pending [$input getName]
        }
      }
    }
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    dict unset touched [$net getName]
    odb::dbNet_destroy $net
  }
}
puts "ECO: [llength $removed] cells of the old cones removed"

# Start places
# A new cell that reads a signal of release 1.1 or drives a register of it starts at the mean place of
# those drivers and registers. The first trial took the mean over every cell on those nets and over
# the new neighbours too, which drew the register file's new flops 500 um toward the middle of the
# die. A new register starts beside the existing registers that cones.py found sharing its enable.
# The other new cells start at the mean place of their new neighbours, found over a few rounds.
set anchors [dict create]
foreach inst $new_cells {
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {![dict exists $base_cells [$neighbour getName]]} {
        continue
      }
      if {[$iterm isInputSignal] && [$other isOutputSignal] || [$iterm isOutputSignal] && [$other isInputSignal]} {
        lappend points [center $neighbour]
      }
    }
    if {[$iterm isInputSignal] && [llength [$net getBTerms]] > 0} {
      lappend points [driver_place $net]
    }
  }
  dict set anchors [$inst getName] $points
}

# A new register starts beside the existing registers that share its enable or select.
foreach line $cone_lines {
  set siblings [lassign $line kind name]
  if {$kind ne "near"} {
    continue
  }
  set points {}
  foreach sibling $siblings {
    if {[dict exists $registers $sibling]} {
      lappend points [center [dict get $registers $sibling]]
    }
  }
  if {[llength $points] > 0} {
    dict set anchors [[dict get $made $name] getName] $points
  }
}

proc mean_place {points} {
  return [list [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}] \
    [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]]
}

set places [dict create]
set all_points [concat {*}[dict values $anchors]]
foreach inst $new_cells {
  set points [dict get $anchors [$inst getName]]
  if {[llength $points] > 0} {
    dict set places [$inst getName] [mean_place $points]
  } else {
    dict set places [$inst getName] [mean_place $all_points]
  }
}
for {set round 0} {$round < 20} {incr round} {
  foreach inst $new_cells {
    if {[llength [dict get $anchors [$inst getName]]] > 0} {
      continue
    }
    set points {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour ne $inst && [dict exists $places [$neighbour getName]]} {
          lappend points [dict get $places [$neighbour getName]]
        }
      }
    }
    if {[llength $points] > 0} {
      dict set places [$inst getName] [mean_place $points]
    }
  }
}

# Legal places
# Every cell of release 1.1 is locked while the new ones are legalised next to their start places.
foreach inst $new_cells {
  lassign [dict get $places [$inst getName]] x y
  $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
  $inst setPlacementStatus PLACED
}
foreach inst [$block getInsts] {
  if {[dict exists $base_cells [$inst getName]]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[dict exists $base_cells [$inst getName]]} {
    $inst setPlacementStatus [lindex [dict get $base_cells [$inst getName]] 2]
  }
}
set moved 0
foreach inst $new_cells {
  incr moved [distance [center $inst] [dict get $places [$inst getName]]]
}
puts [format "ECO: new cells placed, %.1f um from their start places on average" \
  [expr {double($moved) / $dbu / [llength $new_cells]}]]

# Clock port behind a leaf, or nothing for a leaf behind a clock gate
proc clock_root {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return [lindex [lmap bterm [$net getBTerms] {$bterm getName}] 0]
    }
    set master_name [[$driver getMaster] getName]
    if {[string match *clkp_* $master_name]} {
      return ""
    }
    if {![is_repeater $master_name]} {
      error "ECO: clock net [$net getName] is driven by $master_name"
    }
    set net [[$driver findITerm A] getNet]
  }
}

# Leaves that reach no clock gate, with their sinks, load and the load that their buffer may drive
# (drive_limits of the settings, as the clock plan sized them)
set free_leaves [dict create]
lassign [clock_nets] trunks leaves
foreach net $leaves {
  set root [clock_root $net]
  if {$root eq ""} {
    continue
  }
  set driver ""
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      lappend sinks [center [$iterm getInst]]
    }
  }
  set limits [dict get $drive_limits leaf]
  if {$driver eq "" || ![dict exists $limits [[$driver getMaster] getName]]} {
    continue
  }
  set load [expr {[[sta::find_net [$net getName]] capacitance [sta::cmd_scene] max] * 1e12}]
  dict set free_leaves [$net getName] [list $net $root $sinks $load [dict get $limits [[$driver getMaster] getName]] $driver]
}

# Room for a wider leaf buffer in its place, with a site to spare on its right
set site_width [[lindex [[lindex [$block getRows] 0] getSite] 0] getWidth]
set room [dict create]
proc fits_wider {inst master} {
  global block site_width room
  set key "[$inst getName] [$master getName]"
  if {[dict exists $room $key]} {
    return [dict get $room $key]
  }
  set box [$inst getBBox]
  set x0 [$box xMax]
  set x1 [expr {[$box xMin] + [$master getWidth] + $site_width}]
  set fits 1
  foreach other [$block getInsts] {
    if {$other eq $inst} {
      continue
    }
    set other_box [$other getBBox]
    if {[$other_box xMin] < $x1 && [$other_box xMax] > $x0 && [$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]} {
      set fits 0
      break
    }
  }
  dict set room $key $fits
  return $fits
}

# The next leaf buffer up that drives a load and fits in place, or nothing
proc wider_leaf_buffer {driver load} {
  global drive_limits db
  set found 0
  foreach {master limit} [dict get $drive_limits leaf] {
    if {$master eq [[$driver getMaster] getName]} {
      set found 1
      continue
    }
    if {$found && $load <= $limit && [fits_wider $driver [$db findMaster $master]]} {
      return [list $master $limit]
    }
  }
  return {}
}
set resized {}

# Scan chains of release 1.1
set chains {}
set listing [open [file join $base_dir scan_chains.txt]]
foreach line [split [read $listing] \n] {
  if {[regexp {^chain ([0-9]+) (\S+) [0-9]+$} $line -> index domain]} {
    lappend chains [list $index $domain {}]
  } elseif {[string trim $line] ne ""} {
    set last [lindex $chains end]
    lset chains end 2 [concat [lindex $last 2] [list [string trim $line]]]
  }
}
close $listing
set chain_of [dict create]
foreach chain $chains {
  lassign $chain index domain members
  foreach member $members {
    dict set chain_of $member [list $index $domain]
  }
}

# Clock, scan and reset pins of the new flops
# Each new flop hangs on the leaf of its clock with the nearest sink whose buffer can still drive
# the added clock pin and a spur to it, among the leaves that reach no clock gate. The first trials
# took the nearest chained flop's leaf or the nearest leaf alone, and broke the clock slew limit of
# 0.40 ns on leaves that got eight flops or a spur of 400 um. The flop goes into the chain right
# before the nearest chained flop of its clock, so that no chain changes its last flop. Resets and
# the scan enable come from the nearest net of the existing trees.
set clock_pin_load 0.0018
set spur_load_per_um 0.0002
set scan_enable_nets [tree_nets [[$block findBTerm scan_en] getNet]]
foreach connection $deferred {
  lassign $connection inst pin_name reference
  lassign [split $reference :] kind name
  set here [center $inst]
  if {$kind eq "reset"} {
    set source [dict get $registers $name]
    set iterm [$source findITerm $pin_name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      set iterm [$source findITerm [expr {$pin_name eq "RESET_B" ? "SET_B" : "RESET_B"}]]
    }
    set best ""
    foreach net [tree_nets [$iterm getNet]] {
      set place [driver_place $net]
      if {$best eq "" || [distance $place $here] < $best_distance} {
        set best $net
        set best_distance [distance $place $here]
      }
    }
    attach [$inst findITerm $pin_name] $best
    dict set touched [$best getName] $best
    continue
  }

  set leaf ""
  dict for {leaf_name candidate} $free_leaves {
    lassign $candidate net root sinks load limit driver
    if {$root ne $name} {
      continue
    }
    set spur [tcl::mathfunc::min {*}[lmap sink $sinks {distance $sink $here}]]
    set added [expr {$clock_pin_load + $spur_load_per_um * $spur / $dbu}]
    set wider {}
    if {$load + $added > $limit} {
      if {$spur / $dbu > $leaf_span} {
        continue
      }
      set wider [wider_leaf_buffer $driver [expr {$load + $added}]]
      if {$wider eq ""} {
        continue
      }
    }
    if {$leaf eq "" || $spur < $leaf_spur} {
      set leaf $net
      set leaf_spur $spur
      set leaf_added $added
      set leaf_wider $wider
    }
  }
  if {$leaf eq ""} {
    dict for {leaf_name candidate} $free_leaves {
      lassign $candidate net root sinks load limit
      if {$root eq $name} {
        set spur [tcl::mathfunc::min {*}[lmap sink $sinks {distance $sink $here}]]
        puts [format "ECO: leaf %s, %d sinks, %.4f pF of %.4f, %.0f um away" \
          $leaf_name [llength $sinks] $load $limit [expr {$spur / double($dbu)}]]
      }
    }
    error "ECO: no leaf of clock $name can take [$inst getName]"
  }
  lassign [dict get $free_leaves [$leaf getName]] net root sinks load limit driver
  if {$leaf_wider ne ""} {
    lassign $leaf_wider master limit
    puts "ECO: leaf buffer [$driver getName] from [[$driver getMaster] getName] to $master"
    lappend resized [$driver getName]
    set kept [$driver isDoNotTouch]
    $driver setDoNotTouch 0
    $driver swapMaster [$db findMaster $master]
    $driver setDoNotTouch $kept
  }
  dict set free_leaves [$leaf getName] [list $net $root [concat $sinks [list $here]] \
    [expr {$load + $leaf_added}] $limit $driver]
  attach [$inst findITerm CLK] $leaf
  dict set touched [$leaf getName] $leaf

  set best ""
  dict for {member place} $chain_of {
    lassign $place index domain
    if {$domain ne $name} {
      continue
    }
    set flop [$block findInst $member]
    set gap [distance [center $flop] $here]
    if {$best eq "" || $gap < $best_distance} {
      set best $flop
      set best_distance $gap
    }
  }
  if {$best eq ""} {
    error "ECO: no chained flop of clock $name for [$inst getName]"
  }
  set scan_in [[$best findITerm SCD] getNet]
  set kept [$scan_in isDoNotTouch]
  $scan_in setDoNotTouch 0
  [$best findITerm SCD] disconnect
  $scan_in setDoNotTouch $kept
  attach [$inst findITerm SCD] $scan_in
  [$best findITerm SCD] connect [[$inst findITerm Q] getNet]
  dict set touched [$scan_in getName] $scan_in

  set enable ""
  foreach net $scan_enable_nets {
    set gap [distance [driver_place $net] $here]
    if {$enable eq "" || $gap < $enable_distance} {
      set enable $net
      set enable_distance $gap
    }
  }
  attach [$inst findITerm SCE] $enable
  dict set touched [$enable getName] $enable

  set index [lindex [dict get $chain_of [$best getName]] 0]
  set position [lsearch -exact -index 0 $chains $index]
  set members [lindex $chains $position 2]
  set at [lsearch -exact $members [$best getName]]
  lset chains $position 2 [linsert $members $at [$inst getName]]
  dict set chain_of [$inst getName] [list $index $name]
}

set listing [open [file join $flow_dir scan_chains.txt] w]
foreach chain $chains {
  lassign $chain index domain members
  puts $listing "chain $index $domain [llength $members]"
  foreach member $members {
    puts $listing "  $member"
  }
}
close $listing

# Route of the touched nets
# Nets whose pins changed lose their wires. The rest keep theirs.
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
set rerouted 0
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "ECO: [dict size $touched] nets touched, $rerouted of them routed before"
global_route -end_incremental
set_placement_padding -global -left 0 -right 0
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
filler_placement -prefix $filler_prefix [concat $decap_cells $fill_cells]
global_connect
check_placement -verbose
lassign [clock_nets] trunks leaves
detailed_route -output_drc [file join $flow_dir reports eco_route.drc.rpt] \
  -droute_end_iter $route_iterations -verbose 1 {*}[first_route_options $trunks]
puts "Antenna violations: [check_antennas]"
save_stage eco_route 1
extract_corners eco_route
report_stage_timing eco_route given

# Cell lists for the record
set report [open [file join $flow_dir reports eco_cells.txt] w]
foreach inst $new_cells {
  puts $report "added [$inst getName] [[$inst getMaster] getName]"
}
foreach name $removed {
  puts $report "removed $name"
}
foreach name $resized {
  puts $report "resized $name"
}
close $report
