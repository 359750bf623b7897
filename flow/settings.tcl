# Layout settings by stage

# Design
set design_top asansol_epi
set thread_count 8
# and2_0 has a narrow npc step at its edge that breaks npc.2 beside a decap cell.
set dont_use_cells {
  sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*
  sky130_fd_sc_hd__dlclkp_* sky130_fd_sc_hd__and2_0
}

# Routing layers
# Met5 carries only the power grid and the clock trunks, so signals stop at met4.
set signal_layers met1-met4
set clock_leaf_layers met1-met4
set clock_trunk_layers met4-met5

# Floorplan
# Utilization counts the standard cells, with every flop already at its scan twin, the spare cells
# and the macros.
# Release 2.0's outline is set by the macro rows: four macros of 683.1 um, a 40 um channel at each
# edge and between neighbours, and a centre column of about 100 um make 2992.30 um (6505 sites);
# 650 rows (1768.00 um) give a die of 3012.54 x 1789.76 um, 5,391,724 um2, 0.15% under the goal.
set core_size {2992.30 1768.00}
set core_margin 10.0
set site_name unithd

# Macros
# Every macro face carries signal pins, so each keeps the full channel to the core edge.
set macro_master sky130_sram_2kbyte_1rw1r_32x512_8
set line_buffer_pattern *linebuf*
set cost_slice_pattern *aggregate*
set macro_edge_channel 40.0
set macro_pair_gap 40.0
set macro_halo 5.0
# band: LB2 at the west end of the band between the rows, as in release 1. row: LB2 takes the north
# row's third place and CS1 moves to the band's east end. Both reached global route with no gcell
# edge over capacity, and band kept 0.06 ns more setup slack and a shorter write bus (outline-trials).
set macro_arrangement band
# Rows stop further short of the macros than the halo, so that the gcells against a macro face are
# left to the escapes of its pins. With rows at the halo, global routing kept a gcell edge over
# capacity at LB2's east face among window 4's registers (clock trials).
set macro_row_halo 12.0

# Pins
# Every edge keeps release 1's pins in release 1's order. The north group has 54 pins west of
# reg_clk, 124 um at the 2.3 um step, where the centre column leaves 50 um, so it reaches 80 um over
# LB1 and CS0 and its wires run in the north edge channel.
set pin_hor_layer met3
set pin_ver_layer met2
set pin_min_distance 2
set pin_order_file [file join [file dirname [info script]] release1_pins.txt]
set pin_overhang 80.0

# Taps
set tap_cell sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance 14

# Spare cells
# Groups stand on a square grid over the standard-cell rows, and extra groups go where the grid
# leaves rows along the macros out of reach. The tie cell's low output holds every input.
set spare_prefix spare_
set spare_cells {
  nand0 sky130_fd_sc_hd__nand2_1
  nand1 sky130_fd_sc_hd__nand2_1
  nor0 sky130_fd_sc_hd__nor2_1
  nor1 sky130_fd_sc_hd__nor2_1
  inv0 sky130_fd_sc_hd__inv_2
  inv1 sky130_fd_sc_hd__inv_2
  buf sky130_fd_sc_hd__buf_2
  andor sky130_fd_sc_hd__a22o_1
  mux sky130_fd_sc_hd__mux2_1
  flop sky130_fd_sc_hd__sdfxtp_1
}
set spare_tie_cell sky130_fd_sc_hd__conb_1
set spare_tie_padding 1
# The pitch stays 10 um under the 200 um limit, because grid points move up to spare_snap to reach
# a row. Fill groups then bring every sampled row point within spare_reach, 5 um inside the 150 um
# target.
set spare_pitch 190.0
set spare_snap 60.0
set spare_reach 145.0
set spare_sample 10.0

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
# Each gap between the macros of a row and each edge channel take one more met4 strap of each net,
# cut back in the band. On the placed band arrangement at 189 mW the estimate of static drop fell
# from 1.81% to 1.37%.
set gap_strap_width 3.2
set gap_straps_per_net 1
set gap_strap_reach 30.0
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
set scan_mode_port scan_mode
set scan_in_port scan_in
set scan_out_port scan_out

# Global placement
set place_density 0.60

# Detailed placement
set cell_padding 1

# Timing corners from the clock tree on
# The fast corner is the grade's hold corner, ff at -40 C and 1.95 V.
set timing_corners {slow fast}

# Reset and test trees
# The core reset and the scan enable reach thousands of pins, so each gets a tree of buffers over
# clusters of nearby sinks. scan_mode gets one too.
set spread_leaf_fanout 20
set spread_leaf_span 120.0
set spread_branch_fanout 8
# The trees are dont_touch, so their slew is set here. The first branch level is held to 250 um and
# each level above to twice the span. buf_4 leaves left clock-gate SCE pins at 0.77 ns.
set spread_branch_span 250.0
set spread_leaf_buffer sky130_fd_sc_hd__buf_8
set spread_branch_buffer sky130_fd_sc_hd__buf_8
# Above the first branch level a net spans 500 um to the whole die. A buf_8 over 5 to 8 branches
# there drove 2.4 mm of wire with 1.14 ns of slew at ss, so these levels take 4 branches and a buf_16.
set spread_top_fanout 4
set spread_top_buffer sky130_fd_sc_hd__buf_16
set spread_tree_min_sinks 500

# Clock tree
# Trunks take twice the minimum width and spacing on met4 and met5. Met5 carries no signal, so its
# tracks are laid for the trunks alone in the power grid step (see there).
set clock_trunk_rule clock_trunk
set clock_trunk_width {met4 *2 met5 *2}
set clock_trunk_spacing {met4 *2 met5 *2}
# Gate copies take at most 16 registers within 80 um, through a buffer after the gate.
set clock_gate_cell sky130_fd_sc_hd__sdlclkp_2
set clock_gate_fanout 16
set clock_gate_span 80.0
# Trunk segments and branches keep clkbuf_16, which gives 0.24 ns of slew into 0.14 pF at ss. A
# segment of 600 um at 0.22 fF/um (twice-width met4 or met5 with its pins on the slow extraction)
# is 0.13 pF, so two segments bring the clock from the pin to the middle of the die.
set trunk_buffer sky130_fd_sc_hd__clkbuf_16
# The feed and the upper levels are clkinv_16, which takes 0.2 ns into 0.2 pF at ss where clkbuf_16
# takes 0.44 ns into 0.14 pF, for about the same power with its 38 fF input.
set trunk_inverter sky130_fd_sc_hd__clkinv_16
set clock_trunk_segment 600.0
# The platform's estimate gives met4 and met5 0.15 fF/um. The trunks are priced at 0.22 fF/um and
# the resistance of twice the width, in kohm/um.
set trunk_layer_rc {met4 7.835e-05 2.2e-04 met5 8.905e-06 2.2e-04}
# clk has four levels of halves and one of eighths (128 regions of some 20 pins), reg_clk eighths
set clock_trunk_branching {2 2 2 2 8}
set reg_clock_trunk_branching {8}
# A leaf buffer drives at most 12 free registers or macro clock pins within 80 um.
set leaf_buffer sky130_fd_sc_hd__clkbuf_16
set leaf_fanout 12
set leaf_span 80.0
# A macro clock pin further than this from its region's centre gets a buffer beside it, fed by
# repeaters at most macro_segment apart.
set macro_reach 200.0
set macro_segment 300.0
# A tap drives at most 12 clock gates or leaf buffers within 150 um, so a region with more gets
# several taps at its centre.
set tap_fanout 12
set tap_span 150.0
set trunk_cell_padding 4
set branch_offset 0.25
# Largest load in pF for each cell, from the Liberty tables. A net into register clock pins is held
# to 0.10 ns of slew at tt, and a net into buffer and gate inputs to 0.25 ns at ss.
set drive_limits {
  leaf {sky130_fd_sc_hd__clkbuf_4 0.028 sky130_fd_sc_hd__clkbuf_8 0.050 sky130_fd_sc_hd__clkbuf_16 0.083}
  trunk {sky130_fd_sc_hd__clkbuf_8 0.087 sky130_fd_sc_hd__clkbuf_16 0.150}
}
# Taps whose registers are early wait behind delay stages of about 0.27 ns each at ss. The first
# stage of a chain faces a trunk, whose metal a small buffer input cannot carry under the antenna
# rule even with its diode (clkbuf_4, 0.21 um2 of gate, left 27 trunk faults), so it is a clkinv_2
# (0.58 um2) and a clkinv_1. The later stages face only the stage before and are clkbuf_2.
set tap_delay_cells {sky130_fd_sc_hd__clkinv_2 sky130_fd_sc_hd__clkinv_1 sky130_fd_sc_hd__clkbuf_2}
set tap_stage_delay 0.27

# Timing repair
# The hold margin covers the spread between the flow's extraction and the sign-off extraction at
# the fast corner.
set setup_margin 0.05
set hold_margin 0.10
# Sign-off holds every data pin to 0.75 ns. On route-2 the flow read 0.71 ns at a load pin 290 um
# from a clkbuf_1 where sign-off read 0.87 ns, so slew repair keeps 20% of each limit in hand.
set repair_slew_margin 20
# At under half of the core the cells' area counts for little, so the repairs on the global routes
# and on the routed layout may give up to 20% of area for 1% of the period.
set repair_area_per_period 20
# The ECO aims past the small spread between the flow's and sign-off's slow-corner setup slack
# (route-2: -0.015 against -0.0096 ns on one endpoint, +0.19 ns apart on route-1's worst path).
set eco_setup_margin 0.05
set eco_hold_margin 0.05

# Global routing
# Met5 is left to the clock trunks, over the power straps that already take most of it.
set routing_adjustment 0.25
set diode_cell sky130_fd_sc_hd__diode_2
set antenna_margin 30
# Trunks over this half perimeter get a diode at each load before the route.
set trunk_diode_length 100.0

# Detailed routing
# Decap and fill cells take every gap before the route, since the decap's li1 and contacts are
# obstructions for the router. Decap goes wherever three sites or more are free.
set filler_prefix FILLER_
set decap_cells {
  sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6
  sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3
}
set fill_cells {
  sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1
}
set route_iterations 64

# Extraction
# Sign-off extracts the slow corner with the maximum rules and the fast corner with the minimum.
set extraction_rules [dict create \
  slow $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre \
  fast $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.min.calibre]
set nominal_extraction_rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.nom.calibre
