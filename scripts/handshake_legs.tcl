# Handshake legs of a routed DEF at one corner: each leg from its flop to the first stage of its
# synchronizer, clock-to-output, wire and setup, without the clock latencies (openroad -exit)

read_lef $::env(TECH_LEF)
read_lef $::env(STD_LEF)
read_lef $::env(SRAM_LEF)
read_liberty $::env(STD_LIB)
read_liberty $::env(SRAM_LIB)
read_def $::env(CHECK_DEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
read_spef $::env(CHECK_SPEF)

set corner $::env(CLOCK_CORNER)
set limit $::env(LEG_PAIR_LIMIT)
set pairs {status {status_request status_acknowledge} configuration {config_request config_acknowledge}}
set legs {config_request config_acknowledge config_needed status_request status_acknowledge}
set report [open $::env(LEGS_REPORT) w]

# Leg delay
# The path's arrival at the synchronizer's D pin counts from the launch flop's clock pin, since the
# bound ignores the clock latency, and the capture flop's setup time is added to it.
foreach leg $legs {
  set endpoint [get_pins "u_regs.u_${leg}_sync.stage1*/D"]
  if {[llength $endpoint] != 1} {
    error "leg $leg: [llength $endpoint] synchronizer first stages found"
  }
  sta::redirect_string_begin
  report_checks -to $endpoint -path_delay max -format full -digits 4
  set text [sta::redirect_string_end]
  if {![regexp {Startpoint: (\S+)} $text -> start]
      || ![regexp {([0-9.]+)\s+data arrival time} $text -> arrival]
      || ![regexp {([0-9.]+)\s+[0-9.]+\s+max_delay} $text -> bound]
      || ![regexp {(-?[0-9.]+)\s+-?[0-9.]+\s+library setup time} $text -> setup]
      || ![regexp {(-?[0-9.]+)\s+slack} $text -> slack]} {
    error "leg $leg: unexpected path report: [string range $text 0 400]"
  }
  set setup [expr {-$setup}]
  dict set delay $leg [expr {$arrival + $setup}]
  puts $report [format "%s %-20s %-45s arrival %.3f setup %.3f leg %.3f ns, bound %.3f slack %.3f" \
    $corner $leg $start $arrival $setup [dict get $delay $leg] $bound $slack]
}

# Pairs
set failed 0
dict for {name pair} $pairs {
  set sum [expr {[dict get $delay [lindex $pair 0]] + [dict get $delay [lindex $pair 1]]}]
  set verdict [expr {$sum <= $limit ? "pass" : "FAIL"}]
  if {$verdict ne "pass"} { set failed 1 }
  puts $report [format "%s %-20s request and acknowledge %.3f ns, limit %.2f ns: %s" $corner $name $sum $limit $verdict]
}
close $report

puts "Handshake legs $corner: [expr {$failed ? "FAIL" : "pass"}]"
