# Clock trunk segments of a routed DEF with their layer and width (openroad -exit)

set clock_ports {clk reg_clk}
set trunk_layers {met4 met5}
set width_factor 2.0
# Pin access is wire within pin_reach of one of the net's pins, and a taper within taper_reach.
# In the clock trials the router's steps on met1 to met3 beside a buffer pin ran up to 7.7 um from
# the pin (a gcell is 6.9 um), and the longest taper, a path at default width without the trunk's
# rule (DEF TAPER), ran 17 um.
set pin_reach 10.0
set taper_reach 25.0

proc near_pin {pins x_min y_min x_max y_max reach} {
  foreach box $pins {
    if {$x_min >= [$box xMin] - $reach && $x_max <= [$box xMax] + $reach &&
        $y_min >= [$box yMin] - $reach && $y_max <= [$box yMax] + $reach} {
      return 1
    }
  }
  return 0
}

source [file join [file dirname [info script]] clock_nets.tcl]

set faults 0
if {[catch {
  read_lef $::env(TECH_LEF)
  read_lef $::env(STD_LEF)
  read_lef $::env(SRAM_LEF)
  read_def $::env(CHECK_DEF)

  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$tech getDbUnitsPerMicron]
  set reach [expr {round($pin_reach * $dbu)}]
  set taper_span [expr {round($taper_reach * $dbu)}]
  lassign [trace_clock_nets $clock_ports] trunks leaves

  set listing [open $::env(TRUNK_REPORT) w]
  puts $listing [format "%-40s %-6s %8s %9s  %s" net layer width_um length_um verdict]
  set lengths [dict create]
  set unrouted {}
  foreach net $trunks {
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [$iterm getBBox]
    }
    foreach bterm [$net getBTerms] {
      foreach pin [$bterm getBPins] {
        lappend pins [$pin getBBox]
      }
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      lappend unrouted [$net getName]
      continue
    }
    foreach shape [wire_shapes $wire] {
      lassign $shape via layer x_min y_min x_max y_max taper
      if {$via} {
        continue
      }
      set layer_name [$layer getName]
      set width [expr {min($x_max - $x_min, $y_max - $y_min)}]
      set length [expr {max($x_max - $x_min, $y_max - $y_min)}]
      if {[near_pin $pins $x_min $y_min $x_max $y_max $reach]} {
        set verdict "pin access"
      } elseif {$taper && [near_pin $pins $x_min $y_min $x_max $y_max $taper_span]} {
        set verdict "taper"
      } elseif {$layer_name ni $trunk_layers} {
        set verdict "FAIL layer"
        incr faults
      } elseif {$width < $width_factor * [$layer getWidth]} {
        set verdict "FAIL width"
        incr faults
      } else {
        set verdict ok
      }
      set key "$layer_name $verdict"
      if {![dict exists $lengths $key]} {
        dict set lengths $key 0.0
      }
      dict set lengths $key [expr {[dict get $lengths $key] + $length / double($dbu)}]
      puts $listing [format "%-40s %-6s %8.3f %9.3f  %s" [$net getName] $layer_name \
        [expr {$width / double($dbu)}] [expr {$length / double($dbu)}] $verdict]
    }
  }
  close $listing

  puts "Trunk nets: [llength $trunks], leaf nets: [llength $leaves]"
  foreach key [lsort [dict keys $lengths]] {
    puts [format "  %-22s %10.1f um" $key [dict get $lengths $key]]
  }
  if {[llength $trunks] == 0} {
    puts "FAIL no clock trunk found"
    incr faults
  }
  if {[llength $unrouted] > 0} {
    puts "FAIL [llength $unrouted] trunk nets without wires, such as [lrange $unrouted 0 4]"
    incr faults [llength $unrouted]
  }
} message]} {
  puts "FAIL the report stopped: $message"
  incr faults
}

if {$faults > 0} {
  puts "Trunk report: $faults faults, listed in $::env(TRUNK_REPORT)"
  exit 1
}
puts "Trunk report: every trunk segment on [join $trunk_layers { or }] at twice the minimum width"
exit 0
