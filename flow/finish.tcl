# Final database, DEF, netlist, parasitics and reports

set corner_timing 1
source [file join [file dirname [info script]] load.tcl]
set ::clock_tree_built 1
open_stage eco

# Fill of any gap that the ECO left
filler_placement -prefix $filler_prefix [concat $decap_cells $fill_cells]
global_connect
check_placement -verbose
check_supply_pins

set drc_report [file join $::env(FLOW_DIR) reports final.drc.rpt]
detailed_route -check_only -output_drc $drc_report
puts "Antenna violations: [check_antennas]"

save_stage final 1
write_verilog [file join $::env(FLOW_DIR) final.v]
write_sdc [file join $::env(FLOW_DIR) final.sdc]

# make tracks each stage by a database of the stage's name
set mark [file join $::env(FLOW_DIR) finish.odb]
file delete $mark
file link -hard $mark [file join $::env(FLOW_DIR) final.odb]

# The typical view takes parasitics from the nominal rules, outside the timed corners.
extract_parasitics -ext_model_file $nominal_extraction_rules
write_spef [file join $::env(FLOW_DIR) final.typ.spef]
extract_corners final
report_stage_timing final given
report_clock_skew > [file join $::env(FLOW_DIR) reports final.skew.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > [file join $::env(FLOW_DIR) reports final.electrical.rpt]
report_wire_length -summary > [file join $::env(FLOW_DIR) reports final.wire_length.rpt]
