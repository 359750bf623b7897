# Clock trunk and leaf nets, traced from the clock ports
# A net is a trunk when every load is a buffer or inverter, and a leaf when it reaches a register,
# a clock gate or a macro. Antenna diodes are not loads.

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
    lappend pending [$bterm getNet]
  }
  set trunks {}
  set leaves {}
  set seen [dict create]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set leaf 0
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
            lappend pending [$output getNet]
          }
        }
      } else {
        set leaf 1
        if {[string match *clkp_* $master_name] && [[$inst findITerm GCLK] getNet] ne "NULL"} {
          lappend pending [[$inst findITerm GCLK] getNet]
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
