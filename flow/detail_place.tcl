# Electrical repair and detailed placement

source [file join [file dirname [info script]] load.tcl]
open_stage scan_stitch

# Slew, load and fanout
# This also gives the scan enable and the long scan hops their buffers.
estimate_parasitics -placement
repair_design

# Legal placement
# conb_1 beside some cells breaks npc.2, so tie cells keep a site free on either side.
set_placement_padding -global -left $cell_padding -right $cell_padding
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose

check_supply_pins
save_stage detail_place 1
report_stage_timing detail_place

# Constraint gaps are reported once the chains are stitched, since an open scan input counts as
# an endpoint without constraints.
report_stage_constraints detail_place
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > [file join $::env(FLOW_DIR) reports detail_place.electrical.rpt]
