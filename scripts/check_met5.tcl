# Signal shapes on met5 in a routed DEF, clock trunks and supplies excepted (openroad -exit)

set clock_ports {clk reg_clk}
set top_signal_layer met4

source [file join [file dirname [info script]] clock_nets.tcl]

set faults 0
if {[catch {
  read_lef $::env(TECH_LEF)
  read_lef $::env(STD_LEF)
  read_lef $::env(SRAM_LEF)
  read_def $::env(CHECK_DEF)

  set block [ord::get_db_block]
  set top_signal_level [[[ord::get_db_tech] findLayer $top_signal_layer] getRoutingLevel]
  lassign [trace_clock_nets $clock_ports] trunks leaves
  set allowed [dict create]
  foreach net $trunks {
    dict set allowed [$net getName] 1
  }

  set routed 0
  set trunk_shapes 0
  set offenders [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      incr routed
      foreach shape [wire_shapes $wire] {
        set level [[lindex $shape 1] getRoutingLevel]
        if {$level <= $top_signal_level} {
          continue
        }
        if {[dict exists $allowed [$net getName]]} {
          incr trunk_shapes
        } else {
          dict incr offenders [$net getName]
        }
      }
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[[$box getTechLayer] getRoutingLevel] > $top_signal_level} {
          dict incr offenders [$net getName]
        }
      }
    }
    foreach bterm [$net getBTerms] {
      foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
          if {[[$box getTechLayer] getRoutingLevel] > $top_signal_level} {
            dict incr offenders [$net getName]
          }
        }
      }
    }
  }
  if {$routed == 0} {
    puts "FAIL no routed signal net in $::env(CHECK_DEF)"
    incr faults
  }
  puts "Signal nets with wires: $routed; clock trunks: [llength $trunks], with $trunk_shapes met5 shapes"
  incr faults [dict size $offenders]
  foreach name [lrange [lsort [dict keys $offenders]] 0 19] {
    puts "FAIL $name: [dict get $offenders $name] shapes on met5"
  }
} message]} {
  puts "FAIL the check stopped: $message"
  incr faults
}

if {$faults > 0} {
  puts "Met5 check: $faults signal nets or faults"
  exit 1
}
puts "Met5 check: no signal net on met5"
exit 0
