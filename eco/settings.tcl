# Settings of the release 2.1 change

# The change keeps the masks from via3 up, so its routes stay on met3 and below.
set eco_signal_layers met1-met3

# A long new net goes through spare buffers at most this far apart (Manhattan), so that a buf_2
# drives about 65 fF of met2 and met3 with its slew inside 0.75 ns at the slow corner.
set repeater_step_um 300.0

# Routed load of a clock leaf that takes a new flop: the flop's clock pin and the spur's wire
set flop_clock_pf 0.001656
set spur_pf_per_um 0.000215

# A spare cell or a tapped driver farther than these from the cells it feeds goes through a spare
# buffer first: the spare cells are of the smallest drive, and a tapped driver was sized for its
# own loads.
set weak_reach_um 100.0
set tap_reach_um 60.0

# Tool hooks of the change
# These give the plain commands. The make include may name a file that fills them with the layout
# tool's own options.
proc metal_only_route_options {} {
  return {}
}
proc check_routes {report} {
  drt::check_drc -output_file $report
}
if {[info exists ::env(ECO_HOOKS)] && $::env(ECO_HOOKS) ne ""} {
  source $::env(ECO_HOOKS)
}

# Release 2.2
# A counter flop's clock spur stays short, so that the new flops add little skew, and the counter's
# groups stay within reach of the wait bit.
set counter_spur_um 100.0
set counter_reach_um 900.0
