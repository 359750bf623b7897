# Clock-net slew of a routed DEF at one corner (openroad -exit)
# The sign-off electrical check holds clock pins only to the 0.75 ns data limit, so the clock-net
# limit is checked here, one corner a run.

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

# A SPEF of another layout leaves many of this one's nets without wires, whose slews then look
# small, so every clock net must carry parasitics.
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

# Pins over the limit and the worst pins, from a dict of names and timing pins
proc judge_slew {title pins limit listing} {
  set slews {}
  dict for {name pin} $pins {
    set pin_slew [get_property $pin slew_max]
    if {![string is double -strict $pin_slew]} {
      error "no slew on $name"
    }
    lappend slews [list $name $pin_slew [get_full_name [$pin net]]]
  }
  set slews [lsort -real -decreasing -index 1 $slews]
  lassign [lindex $slews 0] worst_name worst
  set over 0
  foreach row $slews {
    if {[lindex $row 1] > $limit} {
      incr over
    }
  }

  puts $listing "[llength $slews] $title, limit $limit ns"
  puts $listing [format "%-64s %9s %9s  %s" pin slew_ns margin_ns net]
  foreach row [lrange $slews 0 [expr {max($over, 20) - 1}]] {
    lassign $row name pin_slew net
    puts $listing [format "%-64s %9.4f %+9.4f  %s" $name $pin_slew [expr {$limit - $pin_slew}] $net]
  }
  puts $listing ""

  puts [format "Clock slew %s: %d %s, worst %.4f ns at %s, margin %+.4f ns, %d over %.3f ns" \
    $::corner [llength $slews] $title $worst $worst_name [expr {$limit - $worst}] $over $limit]
  return $over
}

set corner $::env(CLOCK_CORNER)
set report $::env(SLEW_REPORT)
set net_limit [expr {[info exists ::env(CLOCK_NET_SLEW_LIMIT)] ? $::env(CLOCK_NET_SLEW_LIMIT) : ""}]
set register_limit [expr {[info exists ::env(REGISTER_CLOCK_SLEW_LIMIT)] ? $::env(REGISTER_CLOCK_SLEW_LIMIT) : ""}]

set faults 0
if {[catch {
  if {$net_limit eq "" && $register_limit eq ""} {
    error "no limit given"
  }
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

  lassign [trace_clock_nets {clk reg_clk}] trunks leaves
  check_annotation [concat $trunks $leaves]

  set listing [open $report w]
  puts $listing "Clock slew at $corner"
  puts $listing "layout      $::env(CHECK_DEF)"
  puts $listing "parasitics  $::env(CHECK_SPEF)"
  puts $listing "library     $::env(STD_LIB)"
  puts $listing ""

  # Pins of the clock nets, trunks and leaves
  if {$net_limit ne ""} {
    set clock_pins [dict create]
    foreach net [concat $trunks $leaves] {
      foreach iterm [$net getITerms] {
        set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        set pin [sta::find_pin $name]
        if {$pin eq "NULL" || $pin eq ""} {
          error "pin $name not found in the timing network"
        }
        dict set clock_pins $name $pin
      }
    }
    if {[dict size $clock_pins] == 0} {
      error "no clock pin found"
    }
    incr faults [judge_slew "clock-net pins" $clock_pins $net_limit $listing]
  }

  # Clock pins of registers
  # The timer counts the SRAMs among the registers, but the sign-off limit is on flip-flops, so the
  # macros' clock pins are listed against it without being judged.
  if {$register_limit ne ""} {
    set register_pins [dict create]
    set macro_pins [dict create]
    foreach pin [all_registers -clock_pins] {
      set inst [$pin instance]
      if {[get_property $inst is_memory] || [get_property $inst is_macro]} {
        dict set macro_pins [get_full_name $pin] $pin
      } else {
        dict set register_pins [get_full_name $pin] $pin
      }
    }
    if {[dict size $register_pins] == 0} {
      error "no register clock pin found"
    }
    incr faults [judge_slew "register clock pins" $register_pins $register_limit $listing]
    if {[dict size $macro_pins] > 0} {
      judge_slew "macro clock pins (not judged)" $macro_pins $register_limit $listing
    }
  }
  close $listing
} message]} {
  puts "Clock slew $corner: FAIL, the check stopped: $message"
  exit 1
}

if {$faults > 0} {
  puts "Clock slew $corner: FAIL, $faults pins over the limit, listed in $report"
  exit 1
}
puts "Clock slew $corner: pass"
exit 0
