signoff-2: whole sign-off on route-4
====================================

We ran ``signoff run signoff/asansol_epi.toml -j 10 --record`` on the layout
and GDS of route-4, in both modes at the slow, typical and fast corners. It
took 65 minutes, with the DRC deck (65) and LVS (36) in parallel with the
rest. The verdict::

    SIGNOFF PASS asansol_epi: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

    figures: bench_cycles_per_kpixel=4000 bench_row_latency_cycles=33 synth_cells=31923
    die_area_um2=6.6433e+06 core_area_um2=6.5317e+06 cell_area_um2=5.3773e+05
    wire_length_um=2.1855e+06 power_mw=177.9 period_ns=12.12 setup_slack_ns=0.39665
    hold_slack_ns=0.082462 timed_endpoints=48420 exceptions=10 excepted_endpoints=9694
    max_delays_ns=12.12

The figures went into ``runs/signoff.csv`` with ``--record``.

Worst paths, from report.json::

    setup/func/ss_100C_1v60   0.39665 ns, g_lane[2].u_lane.slot_out[20]$_DFF_PN0_/Q
                              to g_aggregate[2].u_aggregate.update_history_sum[8]$_DFF_P_/D
    hold/func/ff_n40C_1v95    0.082462 ns, g_lane[2].u_lane.slot_diff[10]$_DFF_PN0_/Q
                              to g_lane[2].u_lane.slot_partial[10]$_DFF_PN0_/D
    setup/shift/ss_100C_1v60  9.9581 ns, u_regs.config_bus_frame_rows[9]$_DFFE_PP_/Q
                              to u_regs.pending_frame_rows[9]$_DFFE_PN0P_/D

Other lines of the report::

    slew/func/ss_100C_1v60    0 pins over; worst reset_tree_0_4_531/A 0.7086 ns (at most 0.75)
    clocks slew/func/tt       147.29 ps (at most 150), g_lane[0].u_lane.taps_transit[77]$_DFF_P_/CLK
    port_skew/func/ss/clk     0.29298 ns (at most 0.5), 0 of 339 port registers over
    ir drop/vccd1             1.0709 % (at most 2), 19.3 mV at g_linebuf[2].u_linebuf.u_sram.u_macro
    power total               177.9 mW on the run test=workload, mode func, corner tt_025C_1v80
    coverage lines            99.751 % (at least 90), 801 of 803 covered
    coverage branches         99.032 % (at least 90), 307 of 310 covered
    mutants control           90 % (at least 70), 18 of 20 caught
    lvs top/asansol_epi       compared 402149 instances, 45880 nets and 157 ports
    drc deck                  ran 236 KLayout rules, 0 markers
    routing                   0 of 45777 signal nets open, 0 violations, 0 shorts

All misses of signoff-1 are gone. Structure and electrical have passed since
route-2, and the SRAM's GDS (lvs gds/macros) and the npc.2 notch beside
and2_0 (drc) pass on this first run over the new stream.

=========================================  ==================  ==================
figure                                     signoff-1           signoff-2
=========================================  ==================  ==================
verdict                                    SIGNOFF FAIL        SIGNOFF PASS
checks passed                              25                  29
setup slack (ns)                           0.19039             0.39665
hold slack (ns)                            0.046131            0.082462
data pins over 0.75 ns slew at ss          25                  0
npc.2 DRC markers                          1                   0
SRAM GDS in LVS                            differs             passes
power (mW)                                 177.05              177.9
=========================================  ==================  ==================

Sign-off does not judge three of our items, which stay open in
``signoff/pending``. Its electrical check holds clock pins to the 0.75 ns
data limit, and our clock-slew check reads the specification's 0.40 ns on
the slow-corner parasitics of sign-off (``make check-clock-slew
CLOCK_SLEW_SPEF=build/signoff/whole2/parasitics/ss_100C_1v60.spef``)::

    Clock slew: 11773 clock pins, worst 0.484 ns, 46 over the limit

The trunk report fails with 207 segments, and the four-state run of the
routed netlist shows four scan outputs unknown after reset (route-4).

Findings of the design review that this run shows closed: DR-5 by gatesim
(16 of 16, each reset asserted at several points of the cycle), DR-8 by
electrical (no slew item on an unlisted macro pin) and by the flow log
without a repair stop, DR-9 by power (177.9 mW) and ir (1.07%), DR-10 by sdc
(23 of 23). DR-7 is not shown closed in full on route-4: its 234 write-bus
nets routed 96.6 mm against 88.4 mm of half perimeter, but one of the three
gcell edges that the last global-route pass left over the adjusted capacity
(by one track, with free tracks) carries ``u_input.write_enable[4]``. The
detailed route is clean there.
