# Clock skew and insertion delay of a routed DEF at one corner (openroad -exit)

set clocks {clk reg_clk}

source [file join [file dirname [info script]] clock_nets.tcl]

proc driver_name {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  foreach bterm [$net getBTerms] {
    return [$bterm getName]
  }
  error "net [$net getName] has no driver"
}

# Every clock net must carry parasitics, or a SPEF of another layout would go unnoticed
proc check_annotation {nets} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  if {![regexp {Found [0-9]+ unannotated drivers} $text]} {
    error "unexpected annotation report: [string range $text 0 200]"
  }
  set missing [dict create]
  foreach line [split $text \n] {
    set name [string map {\\ {}} [string trim $line]]
    if {$name ne "" && ![string match "Found *" $name]} {
      dict set missing $name 1
    }
  }
  foreach net $nets {
    set driver [string map {\\ {}} [driver_name $net]]
    if {[dict exists $missing $driver]} {
      error "clock net [$net getName] has no parasitics in $::env(CHECK_SPEF)"
    }
  }
}

# Clock pins reached from a port as {iterm gated inverted}, and the clock pins of the clock gates
proc trace_sinks {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "clock port $port is missing or unconnected"
  }
  set pending [list [list [$bterm getNet] 0 0]]
  set sinks {}
  set gates {}
  set seen [dict create]
  while {[llength $pending] > 0} {
    lassign [lindex $pending 0] net gated inverted
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"} {
        continue
      } elseif {[is_clock_repeater $master_name]} {
        set next_inverted [expr {$inverted ^ [regexp {__(inv|clkinv|clkinvlp)_} $master_name]}]
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [list [$output getNet] $gated $next_inverted]
          }
        }
      } elseif {[string match *clkp_* $master_name] && [[$inst findITerm GCLK] getNet] ne "NULL"} {
        lappend gates [list $iterm $gated $inverted]
        lappend pending [list [[$inst findITerm GCLK] getNet] 1 $inverted]
      } else {
        lappend sinks [list $iterm $gated $inverted]
      }
    }
  }
  return [list $sinks $gates]
}

# Latency of the edge that clocks a pin, its rise, late and early. Behind an odd number of inverters
# that rise comes from the port's falling edge, whose time is taken off.
proc pin_latency {pin edge_time period} {
  set latency {}
  foreach arrival [list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]] {
    if {![string is double -strict $arrival] || $arrival - $edge_time < 0 || $arrival - $edge_time > $period} {
      error "no clock arrival at [get_full_name $pin] from the edge at $edge_time ns"
    }
    lappend latency [expr {$arrival - $edge_time}]
  }
  return $latency
}

proc statistics {values} {
  if {[llength $values] == 0} {
    return {0 - - - -}
  }
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list [llength $values] $low $high $mean [expr {$high - $low}]]
}

proc statistics_row {label rows} {
  set late [statistics [lmap row $rows {lindex $row 1}]]
  set early [statistics [lmap row $rows {lindex $row 2}]]
  set line [format "  %-26s %6d" $label [lindex $late 0]]
  foreach figure [concat [lrange $late 1 end] [lrange $early 1 end]] {
    if {$figure eq "-"} {
      append line [format " %9s" -]
    } else {
      append line [format " %9.4f" $figure]
    }
  }
  return $line
}

set corner $::env(CLOCK_CORNER)
set report $::env(CLOCK_REPORT)

if {[catch {
  foreach input {CHECK_DEF CHECK_SPEF STD_LIB SRAM_LIB SDC} {
    if {![file readable $::env($input)]} {
      error "$input $::env($input) is missing"
    }
  }

  read_lef $::env(TECH_LEF)
  read_lef $::env(STD_LEF)
  read_lef $::env(SRAM_LEF)
  read_liberty $::env(STD_LIB)
  read_liberty $::env(SRAM_LIB)
  read_def $::env(CHECK_DEF)
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  read_spef $::env(CHECK_SPEF)

  lassign [trace_clock_nets $clocks] trunks leaves
  check_annotation [concat $trunks $leaves]

  set listing [open $report w]
  puts $listing "Clock skew and insertion delay at $corner"
  puts $listing "layout      $::env(CHECK_DEF)"
  puts $listing "parasitics  $::env(CHECK_SPEF)"
  puts $listing "library     $::env(STD_LIB)"
  puts $listing ""
  puts $listing "Latency from the clock's port of the edge that clocks each sink (its rise), propagated, in ns."
  puts $listing "Late arrivals carry the SDC's late derates (setup view), early ones its early derates (hold view)."
  puts $listing ""

  # Sinks and their latency
  set register_pins [dict create]
  foreach pin [all_registers -clock_pins] {
    dict set register_pins [get_full_name $pin] 1
  }
  set sink_table [dict create]
  set summaries {}
  foreach clock $clocks {
    set fall_time [sta::time_sta_ui [lindex [[get_clocks $clock] waveform] 1]]
    set period [sta::time_sta_ui [[get_clocks $clock] period]]
    lassign [trace_sinks $clock] sinks gates
    set rows {}
    set others {}
    foreach entry $sinks {
      lassign $entry iterm gated inverted
      set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if {$pin eq "NULL" || $pin eq ""} {
        error "sink [[$iterm getInst] getName] not found in the timing network"
      }
      set name [get_full_name $pin]
      if {[[[$iterm getInst] getMaster] isBlock]} {
        set kind macro
      } elseif {[dict exists $register_pins $name]} {
        set kind register
      } else {
        lappend others $name
        continue
      }
      lassign [pin_latency $pin [expr {$inverted ? $fall_time : 0.0}] $period] late early
      lappend rows [list $name $late $early $gated $kind]
      if {$kind eq "register"} {
        dict set sink_table [get_full_name [$pin instance]] [list $clock $late $name]
      }
    }
    set gate_rows {}
    foreach entry $gates {
      lassign $entry iterm gated inverted
      set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if {$pin eq "NULL" || $pin eq ""} {
        error "clock gate [[$iterm getInst] getName] not found in the timing network"
      }
      lassign [pin_latency $pin [expr {$inverted ? $fall_time : 0.0}] $period] late early
      lappend gate_rows [list [get_full_name $pin] $late $early $gated gate]
    }

    # The trace must reach every register clock pin that the timer puts on this clock
    set timed [llength [all_registers -clock $clock -clock_pins]]
    if {[llength $rows] == 0} {
      error "no sink found on $clock"
    }
    if {[llength $rows] != $timed} {
      error "$clock: the trace reaches [llength $rows] sinks, the timer finds $timed register clock pins"
    }

    set ungated [lsearch -all -inline -index 3 $rows 0]
    set gated [lsearch -all -inline -index 3 $rows 1]
    set macros [lsearch -all -inline -index 4 $rows macro]
    puts $listing "$clock: [llength $rows] sinks, as many as the timer's register clock pins on $clock"
    puts $listing [format "  %-26s %6s %9s %9s %9s %9s %9s %9s %9s %9s" group pins \
      late_min late_max late_mean spread early_min early_max early_mean spread]
    puts $listing [statistics_row "every sink" $rows]
    puts $listing [statistics_row "not behind a clock gate" $ungated]
    puts $listing [statistics_row "behind a clock gate" $gated]
    puts $listing [statistics_row "macro clock pins" $macros]
    puts $listing [statistics_row "clock gate inputs" $gate_rows]
    if {[llength $others] > 0} {
      puts $listing "  other loads of the tree, not counted: [join $others {, }]"
    }
    puts $listing ""
    dict set summaries $clock [list $rows [llength $gated] [llength $macros]]
  }

  # Local skew
  # Pairs are taken from the worst setup and the worst hold path into each endpoint, which is cheap
  # and covers every register that has a timed input, but not every pair behind each endpoint.
  set pairs [dict create]
  foreach delay {max min} {
    foreach path_end [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1] {
      set capture [get_full_name [[$path_end pin] instance]]
      set launch [get_full_name [[[[$path_end path] start_path] pin] instance]]
      if {![dict exists $sink_table $capture] || ![dict exists $sink_table $launch]} {
        continue
      }
      lassign [dict get $sink_table $launch] launch_clock launch_late launch_pin
      lassign [dict get $sink_table $capture] capture_clock capture_late capture_pin
      if {$launch_clock ne $capture_clock || $launch eq $capture} {
        continue
      }
      dict set pairs "$launch_pin $capture_pin" [list $launch_clock [expr {$launch_late - $capture_late}]]
    }
  }
  set local_skew [dict create]
  foreach clock $clocks {
    dict set local_skew $clock [list 0 0.0 - 0.0 -]
  }
  dict for {pair entry} $pairs {
    lassign $entry clock skew
    lassign [dict get $local_skew $clock] count late_launch late_pair early_launch early_pair
    incr count
    if {$skew > $late_launch} {
      set late_launch $skew
      set late_pair $pair
    }
    if {-$skew > $early_launch} {
      set early_launch [expr {-$skew}]
      set early_pair $pair
    }
    dict set local_skew $clock [list $count $late_launch $late_pair $early_launch $early_pair]
  }
  puts $listing "Local skew, late arrivals, over the launch and capture registers of the worst setup and hold"
  puts $listing "path into each endpoint"
  foreach clock $clocks {
    lassign [dict get $local_skew $clock] count late_launch late_pair early_launch early_pair
    puts $listing [format "  %-8s %6d pairs" $clock $count]
    puts $listing [format "    launch after capture   %7.4f ns  %s" $late_launch [join $late_pair " to "]]
    puts $listing [format "    capture after launch   %7.4f ns  %s" $early_launch [join $early_pair " to "]]
  }
  puts $listing ""

  # The timer's figure takes every timed pair, clock gate enables included, with late launch,
  # early capture, CRPR and uncertainty, so it stands here for comparison only.
  foreach check {setup hold} {
    sta::redirect_string_begin
    report_clock_skew -$check -digits 4
    puts $listing "Timer's clock skew report, $check"
    puts $listing [sta::redirect_string_end]
  }

  # Every sink
  puts $listing [format "%-8s %-64s %9s %9s  %s" clock pin late early group]
  dict for {clock summary} $summaries {
    foreach row [lsort -real -decreasing -index 1 [lindex $summary 0]] {
      lassign $row name late early gated kind
      puts $listing [format "%-8s %-64s %9.4f %9.4f  %s%s" $clock $name $late $early $kind \
        [expr {$gated ? ", gated" : ""}]]
    }
  }
  close $listing

  dict for {clock summary} $summaries {
    lassign $summary rows gated_count macro_count
    lassign [statistics [lmap row $rows {lindex $row 1}]] count low high mean spread
    lassign [dict get $local_skew $clock] pair_count late_launch late_pair early_launch early_pair
    puts [format "Clock report %s %s: %d sinks (%d behind gates, %d macro pins), late insertion %.3f to %.3f ns, mean %.3f, spread %.3f ns, local skew %.3f ns over %d register pairs" \
      $corner $clock $count $gated_count $macro_count $low $high $mean $spread \
      [expr {max($late_launch, $early_launch)}] $pair_count]
  }
} message]} {
  puts "Clock report $corner: FAIL, the report stopped: $message"
  exit 1
}

puts "Clock report $corner: done"
exit 0
