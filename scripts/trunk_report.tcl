# Clock trunk segments of a routed DEF with their layer and width (openroad -exit)

set clock_ports {clk reg_clk}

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
  set reach [expr {round($trunk_pin_reach * $dbu)}]
  set taper_span [expr {round($trunk_taper_reach * $dbu)}]
  lassign [trace_clock_nets $clock_ports] trunks leaves

  set listing [open $::env(TRUNK_REPORT) w]
  puts $listing [format "%-40s %-6s %8s %9s  %s" net layer width_um length_um verdict]
  set lengths [dict create]
  set unrouted {}
  foreach net $trunks {
    if {[$net getWire] eq "NULL"} {
      lappend unrouted [$net getName]
      continue
    }
    foreach segment [trunk_segments $net $trunk_layers $trunk_width_factor $reach $taper_span] {
      lassign $segment layer width length verdict
      set layer_name [$layer getName]
      if {[string match FAIL* $verdict]} {
        incr faults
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
