# Routes of the nets that a metal-only change joined, with every other wire held
# The session reads the joined layout from its DEF. Every net that the change leaves alone becomes a
# special net with its shapes as special wires, so that the router can neither move nor reroute
# it, and the changed nets are routed on the layers below the held masks.

source [file join [file dirname [info script]] .. flow load.tcl]
source [file join [file dirname [info script]] settings.tcl]

read_lef $::env(TECH_LEF)
read_lef $::env(STD_LEF)
read_lef $::env(SRAM_LEF)
read_def [file join $::env(FLOW_DIR) eco_connect.def]

set block [ord::get_db_block]
set changed [dict create]
set listing [open [file join $::env(FLOW_DIR) changed_nets.txt]]
foreach name [split [string trim [read $listing]] \n] {
  dict set changed $name 1
}
close $listing

# Held nets
set held 0
set held_nets {}
set shapes 0
set iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set decoder [odb::dbWireDecoder]
set point_codes [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT $odb::dbWireDecoder_VIA \
  $odb::dbWireDecoder_TECH_VIA]
set rect_code $odb::dbWireDecoder_RECT
set end_decode $odb::dbWireDecoder_END_DECODE
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set special [odb::dbSWire_create $net ROUTED]
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set point [$path_shape cget -point]
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        odb::dbSBox_create $special $via [$point getX] [$point getY] NONE
      } else {
        odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
      incr shapes
    }
  }
  # Patches written as RECT in the DEF are not path shapes: they come from the decoder, placed
  # from the last point of their path.
  $decoder begin $wire
  set point {0 0}
  while {[set opcode [$decoder next]] != $end_decode} {
    if {$opcode in $point_codes} {
      set point [$decoder getPoint]
    } elseif {$opcode == $rect_code} {
      lassign [$decoder getRect] x0 y0 x1 y1
      lassign $point x y
      odb::dbSBox_create $special [$decoder getLayer] [expr {$x + $x0}] [expr {$y + $y0}] \
        [expr {$x + $x1}] [expr {$y + $y1}] NONE
      incr shapes
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  lappend held_nets $net
  incr held
}
puts "Held nets: $held with $shapes shapes; changed nets: [dict size $changed]"

# Routes of the changed nets
# The design's layer range stays, since macro pins lie on met4, and each changed net is held to
# the layers of the change.
set_routing_layers -signal $signal_layers -clock $signal_layers
keep_net_layers [lmap name [dict keys $changed] {$block findNet $name}] $eco_signal_layers
source $::env(PLATFORM_DIR)/setRC.tcl
set cell_count [llength [$block getInsts]]
global_route -congestion_report_file [file join $::env(FLOW_DIR) reports eco_route_congestion.rpt] -verbose

# Antennas are mended with metal alone, since the change adds no cell. The final stage checks the
# merged layout again.
lassign [split $eco_signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer {*}[metal_only_route_options] \
  -output_drc [file join $::env(FLOW_DIR) reports eco_route.drc.rpt] -verbose 1
if {[llength [$block getInsts]] != $cell_count} {
  error "the router added [expr {[llength [$block getInsts]] - $cell_count}] cells"
}

set open 0
dict for {name flag} $changed {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    puts "Not routed: $name"
    incr open
  }
}
if {$open > 0} {
  error "$open changed nets have no route"
}
# Only the changed nets' routes are taken from here, so the held shapes go before the DEF is
# written: some patches have odd sizes that special wiring cannot express.
foreach net $held_nets {
  foreach special [$net getSWires] {
    odb::dbSWire_destroy $special
  }
  $net clearSpecial
}
write_def [file join $::env(FLOW_DIR) eco_route.def]
