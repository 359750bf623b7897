# Scan chains, stitched by location, one clock domain to a chain

source [file join [file dirname [info script]] load.tcl]
open_stage global_place

set block [ord::get_db_block]

# Clock root of a clock pin, through buffers, inverters and clock gates
proc clock_root {iterm} {
  set inverted 0
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      return [list [[lindex $bterms 0] getName] $inverted]
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    set input_pin [expr {[string match *clkp* $master_name] ? "CLK" : "A"}]
    set input [$inst findITerm $input_pin]
    if {$input eq "NULL"} {
      break
    }
    if {[string match *inv* $master_name]} {
      set inverted [expr {!$inverted}]
    }
    set net [$input getNet]
  }
  error "No clock port found behind [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Scan flops by clock domain
# A domain is a clock port and an edge. Falling-edge flops would get a domain of their own.
set domains [dict create]
set flop_count 0
foreach inst [$block getInsts] {
  # Spare flops keep their scan pins and clock tied low, and stay off the chains.
  if {[$inst findITerm SCD] eq "NULL" || [string match ${spare_prefix}* [$inst getName]]} {
    continue
  }
  lassign [clock_root [$inst findITerm CLK]] clock inverted
  set falling [expr {[string match *sdfrtn* [[$inst getMaster] getName]] != $inverted}]
  set domain [expr {$falling ? "$clock falling" : $clock}]
  set box [$inst getBBox]
  dict lappend domains $domain [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] \
    [expr {([$box yMin] + [$box yMax]) / 2}]]
  incr flop_count
}

# Chains for each domain, in proportion to its flops, at least one each
set domain_names [lsort [dict keys $domains]]
if {[llength $domain_names] > $scan_chain_count} {
  error "More clock domains than scan chains: $domain_names"
}
set chain_counts [dict create]
set assigned 0
foreach domain $domain_names {
  set count [llength [dict get $domains $domain]]
  set chains [expr {max(1, int(double($scan_chain_count) * $count / $flop_count))}]
  dict set chain_counts $domain $chains
  incr assigned $chains
}
while {$assigned < $scan_chain_count} {
  set longest ""
  set longest_length 0
  foreach domain $domain_names {
    set length [expr {double([llength [dict get $domains $domain]]) / [dict get $chain_counts $domain]}]
    if {$length > $longest_length} {
      set longest $domain
      set longest_length $length
    }
  }
  dict incr chain_counts $longest
  incr assigned
}
while {$assigned > $scan_chain_count} {
  foreach domain $domain_names {
    if {[dict get $chain_counts $domain] > 1 && $assigned > $scan_chain_count} {
      dict incr chain_counts $domain -1
      incr assigned -1
    }
  }
}

# Order by location
# A domain is cut into vertical stripes of equal flop counts, one for each chain. A chain climbs
# the west half of its stripe and comes down the east half, in bands that alternate direction,
# so that both of its ends lie at the south edge with the scan pins.
proc serpentine {flops ascending} {
  set count [llength $flops]
  if {$count == 0} {
    return {}
  }
  set xs [lsort -integer [lmap flop $flops {lindex $flop 1}]]
  set ys [lsort -integer [lmap flop $flops {lindex $flop 2}]]
  set width [expr {max(1, [lindex $xs end] - [lindex $xs 0])}]
  set height [expr {max(1, [lindex $ys end] - [lindex $ys 0])}]
  set band [expr {max(1.0, sqrt(3.0 * $width * $height / $count))}]
  set bottom [lindex $ys 0]
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    set row [expr {int(($y - $bottom) / $band)}]
    set along [expr {$row % 2 == ($ascending ? 0 : 1) ? $x : -$x}]
    set row_key [expr {$ascending ? $row : -$row}]
    lappend keyed [list $row_key $along $inst]
  }
  set ordered {}
  foreach item [lsort -index 0 -integer [lsort -index 1 -integer $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

set chains {}
foreach domain $domain_names {
  set flops [lsort -index 1 -integer [dict get $domains $domain]]
  set count [llength $flops]
  set stripes [dict get $chain_counts $domain]
  for {set stripe 0} {$stripe < $stripes} {incr stripe} {
    set first [expr {$stripe * $count / $stripes}]
    set last [expr {($stripe + 1) * $count / $stripes - 1}]
    set members [lrange $flops $first $last]
    set half [expr {[llength $members] / 2}]
    set order [concat [serpentine [lrange $members 0 [expr {$half - 1}]] 1] \
                      [serpentine [lrange $members $half end] 0]]
    lappend chains [list $domain [expr {[lindex $members 0 1]}] $order]
  }
}

# Chains are numbered west to east, in the order of their scan input pins
proc port_x {name} {
  set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}
set chain_pins {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  lappend chain_pins [list $chain [port_x "$scan_in_port\[$chain\]"]]
}
set chain_pins [lsort -index 1 -integer $chain_pins]
set chains [lsort -index 1 -integer $chains]

# Connections
proc output_net {inst} {
  set q [$inst findITerm Q]
  set net [$q getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
    $q connect $net
  }
  return $net
}

# Chain end
# The scan output follows the last flop in functional mode too, so each chain ends on the flop with
# an asynchronous reset or set that lies nearest its scan output pin. The output is then known
# from reset on, where a data flop would leave it unknown until the first load.
proc has_async_init {inst} {
  foreach pin {RESET_B SET_B} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      return 1
    }
  }
  return 0
}

proc end_on_reset_flop {order port} {
  set pin_box [[lindex [$port getBPins] 0] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set best -1
  set best_distance 0
  set position 0
  foreach inst $order {
    if {[has_async_init $inst]} {
      set box [$inst getBBox]
      set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $pin_x) + abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)}]
      if {$best < 0 || $distance < $best_distance} {
        set best $position
        set best_distance $distance
      }
    }
    incr position
  }
  if {$best < 0} {
    error "Scan chain to [$port getName] holds no flop with a reset or set"
  }
  return [concat [lreplace $order $best $best] [list [lindex $order $best]]]
}

set listing [open [file join $::env(FLOW_DIR) scan_chains.txt] w]
foreach pin $chain_pins chain $chains {
  set index [lindex $pin 0]
  lassign $chain domain west order
  set scan_in [$block findBTerm "$scan_in_port\[$index\]"]
  set scan_out [$block findBTerm "$scan_out_port\[$index\]"]
  set order [end_on_reset_flop $order $scan_out]

  set previous [$scan_in getNet]
  foreach inst $order {
    [$inst findITerm SCD] connect $previous
    set previous [output_net $inst]
  }

  # The RTL ties the scan outputs low, so the tie cell goes once its net is left without loads.
  set tied [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous
  if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
    set loads 0
    set ties {}
    foreach iterm [$tied getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend ties [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads == 0} {
      odb::dbNet_destroy $tied
      foreach tie $ties {
        set used 0
        foreach iterm [$tie getITerms] {
          if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set used 1
          }
        }
        if {!$used} {
          odb::dbInst_destroy $tie
        }
      }
    }
  }

  puts [format "Scan chain %d: %-12s %5d flops" $index $domain [llength $order]]
  puts $listing "chain $index $domain [llength $order]"
  foreach inst $order {
    puts $listing "  [$inst getName]"
  }
}
close $listing

save_stage scan_stitch
