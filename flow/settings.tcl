# Layout settings by stage

# Design
set design_top asansol_epi
set thread_count 8
set dont_use_cells {
  sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*
  sky130_fd_sc_hd__dlclkp_*
}

# Routing layers
# Met5 carries only the power grid and the clock trunks, so signals stop at met4.
set signal_layers met1-met4
set clock_leaf_layers met1-met4
set clock_trunk_layers met4-met5

# Floorplan
# Utilization counts the standard cells, with every flop already at its scan twin, and the macros.
set core_utilization 0.46
set core_aspect 1.6
set core_margin 10.0
set site_name unithd

# Macros
# Every macro face carries signal pins, so each keeps the full channel to the core edge.
set macro_master sky130_sram_2kbyte_1rw1r_32x512_8
set line_buffer_pattern *linebuf*
set cost_slice_pattern *aggregate*
set macro_edge_channel 40.0
set macro_pair_gap 60.0
set macro_halo 5.0

# Pins
set pin_hor_layer met3
set pin_ver_layer met2
set pin_min_distance 2

# Taps
set tap_cell sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance 14

# Power grid
set power_net vccd1
set ground_net vssd1
set rail_width 0.48
# The supply enters at the north and south edges only, so the current of the middle band crosses the
# macro rows on the met4 straps in the gaps. Straps of 3.2 um held an estimate of static drop at
# 225 mW to 27 mV, where 1.6 um gave 41 mV.
set strap_met4_width 3.2
set strap_met4_pitch 27.6
set strap_met4_offset 13.8
set strap_met5_width 1.6
set strap_met5_pitch 27.2
set strap_met5_offset 13.6

# Scan
# Each flop is swapped for the kit's scan flop of the same function and drive.
set scan_chain_count 8
set scan_twins {
  dfxtp sdfxtp dfrtp sdfrtp dfstp sdfstp dfrtn sdfrtn dfrbp sdfrbp
  dfsbp sdfsbp dfxbp sdfxbp dfbbp sdfbbp dfbbn sdfbbn
}
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out

# Global placement
set place_density 0.60

# Detailed placement
set cell_padding 1
