# Static IR drop estimate on a placed or routed DEF (openroad -exit)

set supply_volts 1.8
set supply_nets [list vccd1 $supply_volts vssd1 0.0]

if {[catch {
  foreach name {
    TECH_LEF STD_LEF SRAM_LEF TYP_LIB SRAM_LIB IR_DEF IR_DIR IR_LIMIT_PCT IR_POWER_MW IR_SRAM_MW
  } {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      error "$name is not set"
    }
  }
  set limit_pct $::env(IR_LIMIT_PCT)
  set total_mw $::env(IR_POWER_MW)
  set sram_mw $::env(IR_SRAM_MW)
  foreach value [list $limit_pct $total_mw $sram_mw] {
    if {![string is double -strict $value] || $value <= 0} {
      error "the limit and the powers must be positive numbers, not '$value'"
    }
  }
  file mkdir $::env(IR_DIR)
  set_thread_count 4

  read_lef $::env(TECH_LEF)
  read_lef $::env(STD_LEF)
  read_lef $::env(SRAM_LEF)
  read_liberty $::env(TYP_LIB)
  read_liberty $::env(SRAM_LIB)
  read_def $::env(IR_DEF)
  set block [ord::get_db_block]

  # Via resistances
  # The technology LEF gives each metal its sheet resistance but no via a resistance, so the kit's
  # figures per cut are set here, in kohm.
  foreach {via ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
    set_layer_rc -via $via -resistance [expr {$ohms / 1000.0}]
  }

  # Feed points
  # The solver feeds a net at its block pins, and on a net without any it quietly spreads sources
  # over the whole top layer, which reads almost no drop. So a net without pin shapes stops here.
  foreach {net_name volts} $supply_nets {
    set bterm [$block findBTerm $net_name]
    if {$bterm eq "NULL"} {
      error "$net_name has no block pin in $::env(IR_DEF)"
    }
    set layers [dict create]
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        dict incr layers [[$box getTechLayer] getName]
      }
    }
    if {[dict size $layers] == 0} {
      error "$net_name has no pin shapes in $::env(IR_DEF)"
    }
    set counts [lmap {layer count} $layers {string cat "$count on $layer"}]
    puts "Feed of $net_name: pin shapes [join $counts {, }]"
  }

  # Cell power
  # Each SRAM draws IR_SRAM_MW at its own supply pins. The rest of IR_POWER_MW is shared over the
  # standard cells in proportion to their typical power at a switching activity of 0.1.
  set clock_periods {clk 12.12 reg_clk 40.0}
  foreach {clock period} $clock_periods {
    create_clock -name $clock -period $period [get_ports $clock]
  }
  set_power_activity -global -activity 0.1
  set scene [sta::cmd_scene]
  set srams {}
  set cells {}
  set cell_sum 0.0
  foreach inst [get_cells *] {
    set db_inst [sta::sta_to_db_inst $inst]
    if {[[$db_inst getMaster] isBlock]} {
      lappend srams $db_inst
    } else {
      set power [lindex [sta::instance_power $inst $scene] 3]
      lappend cells $db_inst $power
      set cell_sum [expr {$cell_sum + $power}]
    }
  }

  # The solver adds the timer's own power of each instance to the power set for it, which read
  # about 1.5 times sign-off's drop on release 1.1. So the clocks are slowed to a standstill and
  # every activity is set to zero first, and the leakage that is left counts in the total.
  foreach {clock period} $clock_periods {
    create_clock -name $clock -period 1e12 [get_ports $clock]
  }
  set_power_activity -global -activity 0
  set_power_activity -input -activity 0
  set leakage_mw [expr {[lindex [sta::design_power $scene] 3] * 1e3}]
  set cell_mw [expr {$total_mw - [llength $srams] * $sram_mw - $leakage_mw}]
  if {[llength $srams] == 0 || $cell_sum <= 0 || $cell_mw <= 0} {
    error [format "no power to share: %d SRAMs, %.3f mW of cells, %.1f mW left for them" \
      [llength $srams] [expr {$cell_sum * 1e3}] $cell_mw]
  }
  set scale [expr {$cell_mw / ($cell_sum * 1e3)}]
  set modeled_mw $leakage_mw
  foreach db_inst $srams {
    set_pdnsim_inst_power -inst [$db_inst getName] -power [expr {$sram_mw * 1e-3}]
    set modeled_mw [expr {$modeled_mw + $sram_mw}]
  }
  foreach {db_inst power} $cells {
    set_pdnsim_inst_power -inst [$db_inst getName] -power [expr {$power * $scale}]
    set modeled_mw [expr {$modeled_mw + $power * $scale * 1e3}]
  }
  puts [format "Power: %.1f mW, %d SRAMs at %.2f mW, %d cells at %.2f times their %.1f mW, %s" \
    $modeled_mw [llength $srams] $sram_mw [expr {[llength $cells] / 2}] $scale \
    [expr {$cell_sum * 1e3}] [format "%.2f mW leakage" $leakage_mw]]

  # Drop on each net
  set failures 0
  set results {}
  foreach {net_name volts} $supply_nets {
    set voltage_file [file join $::env(IR_DIR) $net_name.voltage.csv]
    file delete $voltage_file
    set_pdnsim_net_voltage -net $net_name -voltage $volts
    analyze_power_grid -net $net_name -voltage_file $voltage_file

    set worst -1.0
    set worst_place ""
    set rows 0
    set stream [open $voltage_file]
    gets $stream
    while {[gets $stream line] >= 0} {
      lassign [split $line ,] inst_name pin_name layer x y voltage
      if {![string is double -strict $voltage]} {
        close $stream
        error "unreadable voltage in $voltage_file: $line"
      }
      set drop [expr {abs($volts - $voltage)}]
      if {$drop > $worst} {
        set worst $drop
        set worst_place "[string map {\\ ""} $inst_name]/$pin_name at ($x, $y)"
      }
      incr rows
    }
    close $stream
    if {$rows == 0} {
      error "no instance voltages in $voltage_file"
    }
    set drop_pct [expr {100.0 * $worst / $supply_volts}]
    set verdict pass
    if {$drop_pct > $limit_pct} {
      set verdict FAIL
      incr failures
    }
    lappend results [format "%-8s %9.2f %9.3f %9.2f  %-5s %s" $net_name [expr {$worst * 1e3}] \
      $drop_pct $limit_pct $verdict $worst_place]
  }
} message]} {
  puts "FAIL the IR estimate stopped: $message"
  exit 1
}

puts [format "%-8s %9s %9s %9s  %-5s %s" net drop_mv drop_pct limit_pct "" "worst pin"]
puts [join $results \n]
if {$failures > 0} {
  puts "IR estimate: $failures of [llength $results] nets over $limit_pct% of $supply_volts V"
  exit 1
}
puts "IR estimate: both nets within $limit_pct% of $supply_volts V"
exit 0
