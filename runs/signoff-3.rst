signoff-3: whole sign-off on route-5
====================================

We ran ``signoff run signoff/asansol_epi.toml --record -j 10`` on the layout
and GDS of route-5, in both modes at the slow, typical and fast corners. It
ran in a clean clone of commit a79fbd1 whose build folder was that of
route-5, and took 55 minutes, with the DRC deck (55) and LVS (30) in parallel
with the rest. The lock check found no lock beside the clone. Run in the
project on the same commits (``--only lock``), it passed 2 of 2. The
verdict::

    SIGNOFF PASS asansol_epi: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

    figures: bench_cycles_per_kpixel=4000 bench_row_latency_cycles=33 synth_cells=31923
    die_area_um2=6.64333e+06 core_area_um2=6.53166e+06 cell_area_um2=582969
    wire_length_um=2.27283e+06 power_mw=199.133 period_ns=12.12 setup_slack_ns=0.096078
    hold_slack_ns=0.054949 timed_endpoints=51512 exceptions=10 excepted_endpoints=9694
    max_delays_ns=12.12

The figures went into ``runs/signoff.csv`` with ``--record``.

Worst paths, from report.json::

    setup/func/ss_100C_1v60   0.096078 ns, in_data[5] to u_input.word_data[5]$_DFF_PN0_/D
    hold/func/ff_n40C_1v95    0.054949 ns, u_input.write_enable[3]$_DFF_PN0_/Q
                              to g_linebuf[3].u_linebuf.u_sram.u_macro/web0
    setup/shift/ss_100C_1v60  9.9368 ns, u_regs.config_bus_cost_shift[1]$_DFFE_PP_/Q
                              to u_regs.pending_cost_shift[1]$_DFFE_PN0P_/D

Other lines of the report::

    slew/func/ss_100C_1v60    0 pins over; worst hold12018/A 0.7118 ns (at most 0.75)
    clocks slew/func/tt       118.05 ps (at most 150), g_window[1].u_window.staging[9]$_DFF_PN0_/CLK
    port_skew/func/ss/clk     0.26169 ns (at most 0.5), u_select.fifo_word[7][12]$_DFFE_PP_/CLK at 4.432,
                              mean 4.693; 0 of 339 port registers over
    ir drop/vssd1             1.2442 % (at most 2), 22.4 mV at g_linebuf[2].u_linebuf.u_sram.u_macro
    power total               199.1 mW on the run test=workload, mode func, corner tt_025C_1v80
                              (clock 40.1 mW, macros 113.2 mW)
    coverage lines            99.751 % (at least 90), 801 of 803 covered
    coverage branches         99.032 % (at least 90), 307 of 310 covered
    mutants all               100 %, 30 of 30 caught
    mutants control           95 % (at least 70), 19 of 20 caught
    equiv                     9510 of 9510 registers' next states, clocks and resets proved equal
    lvs top/asansol_epi       compared 389046 instances, 47654 nets and 157 ports
    drc deck                  ran 236 KLayout rules, 0 markers
    routing                   0 of 47557 signal nets open, 0 violations, 0 shorts

Two clock figures of ``report.json`` have no line of their own and are not
written to ``runs/signoff.csv``: ``clock_latency_ns`` is 4.6933 and
``clock_skew_ns`` is 0.55049. Sign-off takes each register clock pin's
arrival at ss midway between its early and late value. The first figure is
the mean of these arrivals over the 9,375 register clock pins of ``clk``,
and it is the same mean that the port skew line above measures from. The
second is their spread, from ``g_window[8].u_window.high_bound[11]`` at
4.364 ns to ``g_lane[0].u_lane.gradient_error[5][5]`` at 4.915 ns (read
from the run's ``timing/func/ss_100C_1v60`` tables). The run record
signoff-4 compares both with release 1.1.

Against signoff-2 on route-4, setup slack fell from +0.397 to +0.096 ns and
power rose from 177.9 to 199.1 mW. The planned trees carry 1,646 clock gates
and some 1,150 clkbuf_16, and the mean clock arrival at ss rose from 3.97 to
4.69 ns, which costs the west input paths under the grade's clock derates.
The worst path is now a west input into the input register.

=========================================  ==================  ==================
figure                                     signoff-2           signoff-3
=========================================  ==================  ==================
setup slack (ns)                           0.39665             0.096078
hold slack (ns)                            0.082462            0.054949
power (mW)                                 177.9               199.133
worst IR drop                              1.0709 % (vccd1)    1.2442 % (vssd1)
clock-pin slew at tt (ps)                  147.29              118.05
port skew at ss (ns)                       0.29298             0.26169
clock-net slew at ss, our check (ns)       0.484, 46 over      0.3005, 0 over
mutants, control draw                      18 of 20            19 of 20
=========================================  ==================  ==================

Our checks on the same layout and parasitics:

``make check-clock-slew CLOCK_SIGNOFF_DIR=build/signoff/whole3``::

    Clock slew ss: 15565 clock-net pins, worst 0.3005 ns at g_window\[4\].u_window.u_shift_gate.u_gate_copy1/CLK, margin +0.0995 ns, 0 over 0.400 ns
    Clock slew ff: 15565 clock-net pins, worst 0.1399 ns at g_window\[4\].u_window.u_shift_gate.u_gate_copy1/CLK, margin +0.2601 ns, 0 over 0.400 ns
    Clock slew tt: 9510 register clock pins, worst 0.1180 ns at g_window[1].u_window.staging[9]$_DFF_PN0_/CLK, margin +0.0320 ns, 0 over 0.150 ns

``make clock-report CLOCK_SIGNOFF_DIR=build/signoff/whole3`` (late
arrivals with the grade's derates; local skew over the launch and capture
registers of the worst setup and hold path into each endpoint)::

    Clock report ss clk: 9393 sinks (7232 behind gates, 18 macro pins), late insertion 4.769 to 6.109 ns, mean 5.130, spread 1.340 ns, local skew 0.538 ns over 26703 register pairs
    ss clk behind a clock gate: 4.862 to 5.372 ns; macro clock pins 4.792 to 6.109 ns
    ss reg_clk: 135 sinks, late insertion 1.290 to 1.339 ns, local skew 0.045 ns
    ff clk: late insertion 1.778 to 2.284 ns, local skew 0.186 ns
    tt clk: late insertion 2.641 to 3.386 ns, local skew 0.269 ns

The 9,393 sinks are the 9,375 register clock pins and the 18 SRAM clock
pins, and the mean of 5.130 ns is taken over all of them with late
arrivals. It is not the sign-off figure of 4.693 ns above, which leaves the
SRAMs out and takes each arrival midway between early and late.

The trunk report, the met5 check, the outline, both four-state runs and the
floorplan check passed on route-5 (run record route-5). Findings of the
design review that this run shows closed: DR-5 by gatesim (16 of 16), DR-6
by slack (+0.096 ns setup, +0.055 ns hold at ss and ff in both modes), DR-7
by route-5's global route, DR-8 by electrical and the flow log without a
repair stop, DR-9 by power (199.1 mW) and ir (1.24%), DR-10 by sdc (23 of 23).
