# Grade, clock propagation and port electricals shared by both modes

# Grade
# Derates, slew limits and uncertainty come from the grade set-up script, which must have run first.
set grade [file join [file dirname [info script]] .. build grade grade.sdc]
if {![file exists $grade]} { error "$grade is missing: run scripts/grade.tcl" }
source $grade

# Clock propagation
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.010 [all_outputs]
