# Slew of the clock trees against the SDC's clock limit, on a routed DEF and its parasitics (openroad -exit)
# The sign-off electrical check judges every pin at the data limit alone, so this check covers the
# specification's clock-net limit. It reads the slow corner, where slews are largest.

set clock_slew_limit 0.40

source [file join [file dirname [info script]] clock_nets.tcl]

set faults 0
if {[catch {
  read_lef $::env(TECH_LEF)
  read_lef $::env(STD_LEF)
  read_lef $::env(SRAM_LEF)
  read_liberty $::env(STD_LIB)
  read_liberty $::env(SRAM_LIB)
  read_def $::env(CHECK_DEF)
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  read_spef $::env(CHECK_SPEF)

  # Pins of the clock nets, trunks and leaves
  lassign [trace_clock_nets {clk reg_clk}] trunks leaves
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

  set worst 0.0
  set listing [open $::env(SLEW_REPORT) w]
  puts $listing [format "%-50s %8s %8s" pin slew_ns limit_ns]
  dict for {name pin} $clock_pins {
    set pin_slew [get_property $pin slew_max]
    if {![string is double -strict $pin_slew]} {
      error "no slew on $name"
    }
    set worst [expr {max($worst, $pin_slew)}]
    if {$pin_slew > $clock_slew_limit} {
      puts $listing [format "%-50s %8.3f %8.3f" $name $pin_slew $clock_slew_limit]
      incr faults
    }
  }
  close $listing
  puts [format "Clock slew: %d clock pins, worst %.3f ns, %d over the limit" \
    [dict size $clock_pins] $worst $faults]
} message]} {
  puts "FAIL the check stopped: $message"
  incr faults
}

if {$faults > 0} {
  puts "Clock slew check: $faults faults, listed in $::env(SLEW_REPORT)"
  exit 1
}
puts "Clock slew check: every clock pin within the SDC's limit"
exit 0
