# LEF abstract of the final layout

source [file join [file dirname [info script]] load.tcl]
open_stage final 0
write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
