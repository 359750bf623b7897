# One mode's constraints as the timer holds them on the final layout, written out as plain SDC

set corner_timing 1
source [file join [file dirname [info script]] .. flow load.tcl]
set ::clock_tree_built 1
open_stage final
write_sdc $::env(MODE_SDC)
