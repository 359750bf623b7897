# gatesyn script for the flat block at the slow corner

set top      $::env(DESIGN_TOP)
set out_dir  $::env(SYNTH_DIR)

set_thread_count $::env(SYNTH_THREADS)

# Libraries
# The standard cells come first because the first Liberty sets the units.
read_liberty $::env(STD_LIB)
read_liberty $::env(SRAM_LIB)
read_lef $::env(TECH_LEF)
read_lef $::env(STD_LEF)
read_lef $::env(SRAM_LEF)

# Cells kept out
# Scan flops are swapped in after the floorplan, and enable flops would turn into sedfxtp there, which
# costs about twice the setup of a mux in front of sdfxtp. The only clock gate is the instantiated sdlclkp.
# and2_0 beside a decap cell breaks npc.2.
set_dont_use {
  sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__edf*
  sky130_fd_sc_hd__dlclkp_*
  sky130_fd_sc_hd__dlygate* sky130_fd_sc_hd__dlymetal* sky130_fd_sc_hd__clkdlybuf*
  sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*
  sky130_fd_sc_hd__and2_0
}

# Registers as written
# The RTL check of sign-off pairs every register of the text with a flop, so constant and
# equal registers stay, and no flop may hold the complement of its register.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Synchronizers stay whole and are listed, so that the scan swap can leave their flops out
set_keep_hierarchy epi_sync epi_reset_sync

read_rtl -top $top {*}$::env(SYNTH_SOURCES)
set read_dirs {}
foreach folder $::env(SDC_HELPER_DIR) {
  lappend read_dirs -read_dir $folder
}
foreach sdc $::env(SYNTH_SDC) {
  read_sdc {*}$read_dirs $sdc
}

synthesize -stages $out_dir/stages
write_netlist -flat $out_dir/$top.v

set listing [open $out_dir/synchronizers.txt w]
foreach cell [all_registers -cells] {
  set name [get_full_name $cell]
  if {[string first / $name] >= 0} {
    puts $listing [string map {/ .} $name]
  }
}
close $listing

# Reports
report_cell_usage -flat > $out_dir/cells.rpt
report_wns > $out_dir/timing.rpt
report_tns >> $out_dir/timing.rpt
report_checks -path_count 20 -group_path_count 5 >> $out_dir/timing.rpt
