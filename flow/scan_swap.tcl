# Scan swap of the flops outside the synchronizers

source [file join [file dirname [info script]] load.tcl]
# The constraints are left out, since exceptions on the old flops would not pass to the new ones.
open_stage spare_cells 0

set block [ord::get_db_block]
set synchronizers [synchronizer_flops]
set scan_enable [[$block findBTerm $scan_enable_port] getNet]

set flops {}
foreach inst [$block getInsts] {
  if {[scan_twin_of [[$inst getMaster] getName]] ne ""} {
    lappend flops $inst
  }
}

# A master swap needs equal pins, so each scan flop is made anew under the old name and takes
# over the old connections. The scan data input stays open until the chains are stitched.
set swapped 0
set left_out 0
foreach inst $flops {
  set name [$inst getName]
  if {[dict exists $synchronizers [plain_name $name]]} {
    incr left_out
    continue
  }
  set twin [scan_twin_of [[$inst getMaster] getName]]
  set master [[ord::get_db] findMaster $twin]
  if {$master eq "NULL"} {
    error "No scan flop $twin for $name"
  }
  set scan_flop [odb::dbInst_create $block $master "${name}__scan"]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      [$scan_flop findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  [$scan_flop findITerm SCE] connect $scan_enable
  odb::dbInst_destroy $inst
  $scan_flop rename $name
  incr swapped
}
global_connect
check_supply_pins

set synchronizer_count [dict size $synchronizers]
if {$left_out != $synchronizer_count} {
  error "Synchronizer flops: $synchronizer_count listed, $left_out found"
}
puts "Scan swap: $swapped flops swapped, $left_out synchronizer flops left out"

save_stage scan_swap 1
