# Global placement, timing and routability driven

source [file join [file dirname [info script]] load.tcl]
open_stage scan_swap

# At this utilization the placer leaves the channels between the macros nearly empty, so they
# get no placement blockage.
set_placement_padding -global -left $cell_padding -right $cell_padding
global_placement -timing_driven -routability_driven -density $place_density

check_supply_pins
save_stage global_place
report_stage_timing global_place
