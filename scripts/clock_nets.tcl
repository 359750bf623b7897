# Clock trunk and leaf nets, traced from the clock ports
# A net is a trunk when every load is a buffer or inverter, and a leaf when it reaches a register,
# a clock gate or a macro. The trunk ends at the clock gates, so every net behind a gate is a leaf.
# Antenna diodes are not loads.

proc is_clock_repeater {master_name} {
  return [regexp {__(buf|bufbuf|clkbuf|inv|clkinv|clkinvlp|dlygate|dlymetal|clkdlybuf)[a-z0-9]*_[0-9]+$} $master_name]
}

proc trace_clock_nets {ports} {
  set block [ord::get_db_block]
  set pending {}
  foreach port $ports {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      error "clock port $port is missing or unconnected"
    }
    lappend pending [list [$bterm getNet] 0]
  }
  set trunks {}
  set leaves {}
  set seen [dict create]
  while {[llength $pending] > 0} {
    lassign [lindex $pending 0] net gated
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set leaf $gated
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"} {
        continue
      } elseif {[is_clock_repeater $master_name]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [list [$output getNet] $gated]
          }
        }
      } else {
        set leaf 1
        if {[string match *clkp_* $master_name] && [[$inst findITerm GCLK] getNet] ne "NULL"} {
          lappend pending [list [[$inst findITerm GCLK] getNet] 1]
        }
      }
    }
    if {$leaf} {
      lappend leaves $net
    } else {
      lappend trunks $net
    }
  }
  return [list $trunks $leaves]
}

# Shapes of a routed wire as {via layer xMin yMin xMax yMax taper}, a via by its top layer.
# On a net with a non-default rule, a path that the router writes without the rule is a taper
# (DEF TAPER), which it draws at the default width on the way to a pin.
proc wire_shapes {wire} {
  set shapes {}
  set ruled [expr {[[$wire getNet] getNonDefaultRule] ne "NULL"}]
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  while {[$paths getNextPath $path]} {
    set taper [expr {$ruled && [$path cget -rule] eq "NULL"}]
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set layer [[$shape getTechVia] getTopLayer]
      } else {
        set layer [$shape getTechLayer]
      }
      lappend shapes [list [$shape isVia] $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] $taper]
    }
  }
  return $shapes
}

# Verdict on each wire segment of a trunk: pin access near one of the net's pins, a taper a little
# further, and otherwise a fault off the trunk layers or under twice the minimum width. Returns
# {layer width length verdict} for each segment, in database units.
# In the clock trials the router's steps on met1 to met3 beside a buffer pin ran up to 7.7 um from
# the pin (a gcell is 6.9 um), and the longest taper, a path at default width without the trunk's
# rule (DEF TAPER), ran 17 um.
set trunk_layers {met4 met5}
set trunk_width_factor 2.0
set trunk_pin_reach 10.0
set trunk_taper_reach 25.0

proc trunk_segments {net trunk_layers width_factor reach taper_span} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [$iterm getBBox]
  }
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      lappend pins [$pin getBBox]
    }
  }
  set segments {}
  foreach shape [wire_shapes [$net getWire]] {
    lassign $shape via layer x_min y_min x_max y_max taper
    if {$via} {
      continue
    }
    set width [expr {min($x_max - $x_min, $y_max - $y_min)}]
    set length [expr {max($x_max - $x_min, $y_max - $y_min)}]
    if {[near_pin $pins $x_min $y_min $x_max $y_max $reach]} {
      set verdict "pin access"
    } elseif {$taper && [near_pin $pins $x_min $y_min $x_max $y_max $taper_span]} {
      set verdict "taper"
    } elseif {[$layer getName] ni $trunk_layers} {
      set verdict "FAIL layer"
    } elseif {$width < $width_factor * [$layer getWidth]} {
      set verdict "FAIL width"
    } else {
      set verdict ok
    }
    lappend segments [list $layer $width $length $verdict]
  }
  return $segments
}

# Boxes of a trunk's faulty segments, in database units
proc trunk_fault_boxes {net trunk_layers width_factor reach taper_span} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [$iterm getBBox]
  }
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      lappend pins [$pin getBBox]
    }
  }
  set boxes {}
  foreach shape [wire_shapes [$net getWire]] {
    lassign $shape via layer x_min y_min x_max y_max taper
    if {$via || [near_pin $pins $x_min $y_min $x_max $y_max $reach]
        || ($taper && [near_pin $pins $x_min $y_min $x_max $y_max $taper_span])} {
      continue
    }
    set width [expr {min($x_max - $x_min, $y_max - $y_min)}]
    if {[$layer getName] ni $trunk_layers || $width < $width_factor * [$layer getWidth]} {
      lappend boxes [list $x_min $y_min $x_max $y_max]
    }
  }
  return $boxes
}

# Whether any shape of a wire overlaps one of the boxes
proc wire_meets_boxes {wire boxes} {
  foreach shape [wire_shapes $wire] {
    lassign $shape via layer x_min y_min x_max y_max
    foreach box $boxes {
      lassign $box box_x_min box_y_min box_x_max box_y_max
      if {$x_min <= $box_x_max && $x_max >= $box_x_min && $y_min <= $box_y_max && $y_max >= $box_y_min} {
        return 1
      }
    }
  }
  return 0
}

proc near_pin {pins x_min y_min x_max y_max reach} {
  foreach box $pins {
    if {$x_min >= [$box xMin] - $reach && $x_max <= [$box xMax] + $reach &&
        $y_min >= [$box yMin] - $reach && $y_max <= [$box yMax] + $reach} {
      return 1
    }
  }
  return 0
}
