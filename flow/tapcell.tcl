# Tap cells, with the rows cut back around the macros

source [file join [file dirname [info script]] load.tcl]
open_stage floorplan

tapcell -tapcell_master $tap_cell -distance $tap_distance \
  -halo_width_x $macro_row_halo -halo_width_y $macro_row_halo

save_stage tapcell
