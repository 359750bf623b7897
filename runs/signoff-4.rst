signoff-4: whole sign-off on cp-15, with the release 1.1 goals
==============================================================

We ran ``signoff run signoff/asansol_epi.toml --record`` in the project on
the layout and GDS of trial cp-15 (run record clock-power), in both modes at
the slow, typical and fast corners, with the three goals of release 1.1 in
the configuration: clock power at most 30 mW, power at most 189 mW and setup
slack at least +0.25 ns. The layout was built from the flow files of commit
65239c3 (one comment of the ECO stage was worded afterwards), and the
configuration was that of fc7d3f8. It took 57 minutes,
52 of them in the DRC deck and 28 in LVS, in parallel with the rest. The
verdict::

    SIGNOFF PASS asansol_epi: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

    figures: bench_cycles_per_kpixel=4000 bench_row_latency_cycles=33 synth_cells=31923
    die_area_um2=6.6433e+06 core_area_um2=6.5317e+06 cell_area_um2=5.6058e+05
    wire_length_um=2.2272e+06 power_mw=188.38 period_ns=12.12 setup_slack_ns=0.62962
    hold_slack_ns=0.048761 timed_endpoints=50106 exceptions=10 excepted_endpoints=9694
    max_delays_ns=12.12

The lock check passed 3 of 3, with the testbench, the model and the test
cases now in the lock. The figures went into ``runs/signoff.csv`` with
``--record``, so the record check did not compare them.

Lines of the report::

    goals clock_power_mw      29 (at most 30)
    goals power_mw            188.38 (at most 189)
    goals setup_slack_ns      0.62962 (at least 0.25)
    setup/func/ss_100C_1v60   0.62962 ns, in_view[2] to u_input.word_view[2]$_DFF_PN0_/D
    hold/func/ff_n40C_1v95    0.048761 ns, u_sequencer.slot_out[17]$_DFF_PN0_/Q
                              to g_lane[0].u_lane.fraction_transit[7][0]$_DFF_P_/D
    setup/shift/ss_100C_1v60  9.8955 ns, u_regs.config_bus_cost_shift[1]$_DFFE_PP_/Q
                              to u_regs.pending_cost_shift[1]$_DFFE_PN0P_/D
    slew/func/ss_100C_1v60    0 pins over; worst scan_enable_tree_4_1024/A 0.6951 ns (at most 0.75)
    clocks slew/func/tt       131.92 ps (at most 150), g_window[6].u_window.priming$_DFFE_PN0P_/CLK
    port_skew/func/ss/clk     0.24862 ns (at most 0.5), u_select.out_data[14]$_DFFE_PN0P_/CLK at 3.251,
                              mean 3.499; 0 of 339 port registers over
    ir drop/vssd1             1.1698 % (at most 2), 21.1 mV at g_linebuf[2].u_linebuf.u_sram.u_macro
    power total               188.4 mW on the run test=workload, mode func, corner tt_025C_1v80
                              (clock 29.0 mW, sequential 29.9 mW, combinational 16.2 mW,
                              macros 113.2 mW)
    coverage lines            99.751 % (at least 90), 801 of 803 covered
    coverage branches         99.032 % (at least 90), 307 of 310 covered
    mutants all               100 % (at least 85), 30 of 30 caught
    mutants control           95 % (at least 70), 19 of 20 caught
    equiv registers           9510 of 9510 registers' next states proved equal
    lvs top/asansol_epi       compared 389158 instances, 46550 nets and 157 ports
    drc deck                  ran 236 KLayout rules, 0 markers
    antenna nets              0 nets break an antenna rule
    routing                   0 of 46452 signal nets open, 0 violations, 0 shorts

The power, and the timing of paths through the SRAMs, are estimates, since
the SRAM has a typical view only. None of the worst paths above touches a
macro. The control-draw survivor is again mutant 106 (the cost slice's
``write_pending`` without reset), which ``make prove-slice-reset`` proves
equivalent.

Against signoff-3 on route-5 (release 1.0):

=========================================  ==================  ==================
figure                                     signoff-3           signoff-4
=========================================  ==================  ==================
setup slack (ns)                           0.096078            0.62962
hold slack (ns)                            0.054949            0.048761
power (mW)                                 199.13              188.38
clock power (mW)                           40.13               29.00
mean clk arrival at ss, sign-off (ns)      4.693               3.499
mean clk arrival at ss, own report (ns)    5.130               3.821
spread of clk arrivals, sign-off (ns)      0.550               0.634
local skew at ss, own report (ns)          0.538               0.463
port skew at ss (ns)                       0.26169             0.24862
clock-pin slew at tt (ps)                  118.05              131.92
worst IR drop                              1.2442 % (vssd1)    1.1698 % (vssd1)
cell area (um2)                            582,969             560,575
placed cells                               44,717              43,594
=========================================  ==================  ==================

Sign-off and our clock report measure the clock in different ways, so each
row above compares one figure of both runs. Sign-off takes the arrival of
every register clock pin midway between its early and late value (the
``sink`` rows of ``timing/func/ss_100C_1v60/sta.tsv``). Its
``clock_latency_ns`` is the mean of these arrivals over the 9,375 register
clock pins of ``clk``, and the port skew line measures from the same mean,
so 4.693 and 3.499 ns are the same figure. Our clock report takes late
arrivals over 9,393 sinks, the 18 SRAM clock pins included, and its mean is
5.130 ns on signoff-3 and 3.821 ns here (logs of ``make clock-report`` on
each run's parasitics, and the same in the clean builds of release-1.0 and
release-1.1). Neither clock figure of sign-off is written to
``runs/signoff.csv``.

Sign-off's ``clock_skew_ns`` is the spread of those arrivals, the latest
register clock pin of ``clk`` less the earliest, wherever they sit in the
block. It pairs no launch and capture registers, and sign-off sets no limit
on it. The pins that set it:

=========  ========  =====  ===============================================
run        end       ns     register
=========  ========  =====  ===============================================
signoff-3  earliest  4.364  ``g_window[8].u_window.high_bound[11]``
signoff-3  latest    4.915  ``g_lane[0].u_lane.gradient_error[5][5]``
signoff-4  earliest  3.149  ``u_regs.u_config_request_sync.stage1``
signoff-4  latest    3.783  ``g_window[1].u_window.g_lane[0].g_tap[0].select_register[1]``
=========  ========  =====  ===============================================

On signoff-4 the 25 earliest registers (3.149 to 3.192 ns) are free
registers of ``u_regs`` and ``u_input``, exactly the loads of one tap,
``clk_trunk11017_tap0``, at the north edge beside the register port. The 24
latest (3.770 to 3.783 ns) are select registers of ``g_window[1]``, exactly
those behind two gate copies, ``u_select_gate.u_gate_copy4`` and
``u_gate_copy6``. No timing path joins the two groups in either direction,
and none joins the 3 earliest and the 29 latest registers of signoff-3
(``find_timing_paths`` on each routed database). Our local skew takes only
the launch and capture registers of the worst setup and hold path into each
endpoint, so these pins never meet in it.

Between the 1st and the 99th percentile the arrivals spread by 0.469 ns on
signoff-3 and 0.468 ns here, so the body of the distribution did not widen.
The rise comes mostly from that one tap, whose earliest register lies
0.124 ns ahead of the 1st percentile, where the earliest register of
signoff-3 lay 0.049 ns ahead of it. Without its 25 registers and the 24
behind the two gate copies, the spread on signoff-4 is 0.542 ns. We did not
trace why the balance left that tap early. From the port its registers sit
behind the root buffer, the two feed inverters, the four inverter levels,
three delay stages, the region branch buffer, the tap and a leaf buffer.

Our local skew is set by registers that exchange data. On signoff-3 the
worst pair was ``g_window[8].u_window.high_bound[9]`` into a select
register of the same window (0.538 ns). Here it is
``u_sequencer.clamp_high[8]`` into
``g_window[1].u_window.g_lane[0].g_tap[1].high_clamp`` (0.463 ns), and the
next is ``u_sequencer.clamp_low[6]`` into
``g_window[3].u_window.low_bound[6]`` (0.414 ns). All four are free
registers, and in each pair the two hang on opposite halves of the trunk.
Their clock paths part at the first branch point, even in the second pair,
whose registers sit about 70 um apart.

Our checks on the same layout and sign-off's parasitics:

``make check-clock-slew CLOCK_SIGNOFF_DIR=build/signoff/asansol_epi``::

    Clock slew ss: 17418 clock-net pins, worst 0.3150 ns at clk_trunk00005_tap1/A, margin +0.0850 ns, 0 over 0.400 ns
    Clock slew ff: 17418 clock-net pins, worst 0.1323 ns at clk_trunk00005_tap1/A, margin +0.2677 ns, 0 over 0.400 ns
    Clock slew tt: 9510 register clock pins, worst 0.1319 ns at g_window[6].u_window.priming$_DFFE_PN0P_/CLK, margin +0.0181 ns, 0 over 0.150 ns

``make clock-report CLOCK_SIGNOFF_DIR=build/signoff/asansol_epi`` (late
arrivals with the grade's derates; local skew over the launch and capture
registers of the worst setup and hold path into each endpoint)::

    Clock report ss clk: 9393 sinks (7232 behind gates, 18 macro pins), late insertion 3.438 to 4.132 ns, mean 3.821, spread 0.693 ns, local skew 0.463 ns over 26735 register pairs
    ss clk behind a clock gate: 3.591 to 4.132 ns; macro clock pins 3.579 to 3.879 ns
    ss reg_clk: 135 sinks, late insertion 1.256 to 1.352 ns, local skew 0.080 ns
    ff clk: late insertion 1.309 to 1.542 ns, local skew 0.158 ns

On release 1.0 the same report read a local skew of 0.538 ns and the macro
clock pins up to 6.109 ns. The local skew misses the 0.40 ns target of
release 1.1 and stays listed in ``signoff/pending`` with its cause. The mean
arrival, 3.499 ns by sign-off's measure (3.821 ns late by ours), meets the
target of less than 4.0 ns.

The trunk report (``make trunk-report``) passed on cp-15 with 1,367 trunk
nets, every segment on met4 or met5 at twice the minimum width apart from
pin access, and the met5 check found no signal net on met5.
