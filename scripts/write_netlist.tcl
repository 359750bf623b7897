# Netlist of a placed layout, for the equivalence check (openroad -exit)

read_lef $::env(TECH_LEF)
read_lef $::env(STD_LEF)
read_lef $::env(SRAM_LEF)
read_def $::env(NETLIST_DEF)

# Ports left out
# The scan outputs are taken off this copy only, because the RTL ties them low and only the
# stitched chains drive them. The buffers in front of them are left without loads.
set dropped {}
if {[info exists ::env(NETLIST_DROP_PORTS)]} {
  set dropped $::env(NETLIST_DROP_PORTS)
}
set block [ord::get_db_block]
foreach port $dropped {
  set count 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {$name eq $port || [string first "$port\[" $name] == 0} {
      $bterm disconnect
      odb::dbBTerm_destroy $bterm
      incr count
    }
  }
  if {$count == 0} {
    error "No port $port"
  }
  puts "Port $port: $count bits removed"
}

set netlist $::env(NETLIST_VERILOG)
write_verilog $netlist

# The writer keeps a bus port in the module header after its bits are gone, so the header and the
# declaration lose it here.
if {[llength $dropped] > 0} {
  set file [open $netlist]
  set text [read $file]
  close $file
  set header_end [string first ");" $text]
  set header [string range $text 0 $header_end]
  set body [string range $text [expr {$header_end + 1}] end]
  foreach port $dropped {
    if {![regsub "(\\(|,)\\s*$port\\s*(,|\\))" $header {\1\2} header]} {
      error "Port $port not in the module header"
    }
    regsub {,,} $header {,} header
    regsub {\(,} $header {(} header
    regsub {,\)} $header {)} header
    if {![regsub -line "^\\s*output\\s*(\\\[\[0-9:\]+\\\])?\\s*$port;\n" $body {} body]} {
      error "Port $port not declared"
    }
    if {[regexp "\\(\\s*$port\\M" $body]} {
      error "Port $port still connected"
    }
  }
  set file [open $netlist w]
  puts -nonewline $file "$header$body"
  close $file
}
