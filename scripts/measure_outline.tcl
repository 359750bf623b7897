# Die and core outline, areas and utilization of a floorplan or final DEF (openroad -exit)

read_lef $::env(TECH_LEF)
read_lef $::env(STD_LEF)
read_lef $::env(SRAM_LEF)
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}
set die [$block getDieArea]
set core [$block getCoreArea]

# Instances by kind
set areas [dict create logic 0.0 tap 0.0 fill 0.0 macro 0.0]
set counts [dict create logic 0 tap 0 fill 0 macro 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  set name [$master getName]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    set kind tap
  } elseif {[regexp {__(fill|decap)_[0-9]+$} $name]} {
    set kind fill
  } else {
    set kind logic
  }
  dict set areas $kind [expr {[dict get $areas $kind] + $area}]
  dict incr counts $kind
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set used [expr {[dict get $areas logic] + [dict get $areas tap] + [dict get $areas macro]}]

puts [format "%-24s %12s %12s %14s" outline width_um height_um area_um2]
puts [format "%-24s %12.2f %12.2f %14.0f" die [um [$die dx]] [um [$die dy]] [expr {[um [$die dx]] * [um [$die dy]]}]]
puts [format "%-24s %12.2f %12.2f %14.0f" core [um [$core dx]] [um [$core dy]] $core_area]
puts [format "%-24s %12s %14s" instances count area_um2]
foreach kind {logic tap macro fill} {
  puts [format "%-24s %12d %14.0f" $kind [dict get $counts $kind] [dict get $areas $kind]]
}
puts [format "utilization %.1f%% (cells, taps and macros over the core), %.1f%% with fill and decap" \
  [expr {100 * $used / $core_area}] [expr {100 * ($used + [dict get $areas fill]) / $core_area}]]
