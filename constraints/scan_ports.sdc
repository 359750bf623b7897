# South: scan chain ports, shared by both modes

# Each port is timed against the clock of the register that it feeds or that drives it, at 40% of
# that clock's period, because the stitching decides which chains take the reg_clk flops. Before
# stitching every port counts as clk. Functional mode times them too, since the scan flops still
# check their scan input and the last flop still drives scan_out. The mode sets core_clock and
# register_clock beforehand.
set register_names [lmap flop [all_registers -clock reg_clk] { get_full_name $flop }]

foreach port [get_ports {scan_in[*]}] {
  set clock clk
  foreach end [find_timing_paths -from $port -unconstrained -path_delay max] {
    set flop [get_cells -of_objects [get_property $end endpoint]]
    if {[get_full_name $flop] in $register_names} { set clock reg_clk }
  }
  set budget [expr {0.40 * [get_property [get_clocks $clock] period]}]
  set reference [expr {$clock eq "clk" ? $core_clock : $register_clock}]
  set_input_delay {*}$reference -max $budget $port
  set_input_delay {*}$reference -min 0.0 $port
}

foreach port [get_ports {scan_out[*]}] {
  set clock clk
  foreach end [find_timing_paths -to $port -unconstrained -path_delay max] {
    if {[get_name [get_property $end startpoint_clock]] eq "reg_clk"} { set clock reg_clk }
  }
  set budget [expr {0.40 * [get_property [get_clocks $clock] period]}]
  set reference [expr {$clock eq "clk" ? $core_clock : $register_clock}]
  set_output_delay {*}$reference -max $budget $port
  set_output_delay {*}$reference -min 0.0 $port
}
