# Liberty view of the final layout, one corner a run

source [file join [file dirname [info script]] load.tcl]
set ::clock_tree_built 1
open_stage final
read_spef $::env(VIEW_SPEF)
write_timing_model -library_name ${design_top}_$::env(VIEW_CORNER) -cell_name $design_top $::env(VIEW_LIB)
