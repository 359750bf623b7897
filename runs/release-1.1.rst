release-1.1: sign-off of the release commit
===========================================

Release 1.1 changes the clock trees and the hold repair of release 1.0, and
nothing of the RTL, the testbench, the constraints or the limits. We cloned
commit fc7d3f8 into an empty folder, linked an empty build folder and ran
``make signoff`` at the pinned 8 threads. That rebuilt every stage from
synthesis to the hand-off views, ran the whole sign-off, and then ran our own
checks and the clock report on the parasitics of that sign-off run. It took
64 minutes, with a CI run and our other checks beside it.

The clean build gave the same synthesized netlist, DEF and GDS as cp-15, on
which signoff-4 ran (GDS sha256 7093cab8..., DEF sha256 d1c34100...).

Verdicts
--------

``make signoff``::

    SIGNOFF PASS asansol_epi: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The record check compared the run's figures with ``runs/signoff.csv`` of
signoff-4 and passed 17 of 17, and the goals check passed 6 of 6, the three
goals of release 1.1 among them (clock power 29.0 mW, power 188.4 mW, setup
+0.630 ns). The lock check finds no lock beside a clone. In the project, on
the same files, it passed 3 of 3 (signoff-4).

``signoff run signoff/asansol_epi.toml --release`` was run later on the same
layout in the project's build folder (DEF sha256 d1c34100..., 8 cores, 77
minutes, DRC 74 of them), with the lock in place::

    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS asansol_epi: 30 passed; not applicable: frozen, rebuilt, levels, faults

It passed every release bar, the lock check (3 of 3) and the record check
against signoff-4's figures, with setup +0.630 ns and hold +0.049 ns.

Our checks
----------

The clock checks below are those that ``make signoff`` ran on its own
sign-off run's parasitics. The others ran on the identical layout in the
project's build folder after signoff-4.

==============================================  ===========================================
check (command)                                 result
==============================================  ===========================================
trunk report (``make trunk-report``)            every trunk segment on met4 or met5 at
                                                twice the minimum width, 1,367 trunk nets
met5 check (``make check-met5``)                no signal net on met5
clock-net slew (``make check-clock-slew``)      ss 0.3150 ns, ff 0.1323 ns, 0 of 17,418 pins
                                                over 0.400 ns
register clock-pin slew at tt (same)            0.1319 ns, 0 of 9,510 pins over 0.150 ns
clock report (``make clock-report``)            ss: clk insertion 3.438 to 4.132 ns, local
                                                skew 0.463 ns; reg_clk 1.256 to 1.352 ns
outline (``make measure-outline``)              utilization 48.7%, die 3252.20 x 2042.72 um
floorplan and scan (``make check-floorplan``)   105 passed, 0 failed, 1 skipped
four-state, RTL and routed netlist              0 unknown control outputs, 0 failed sanity
(``make fourstate fourstate-netlist``)          checks, PASS in both
scan shift (``make scan-shift``)                8 chains, 9,496 flops, 0 errors
hand-off set (``make handoff``)                 16 files and the manifest, exit 0
CI (``.ci/run`` with an empty HOME)             exit 0 in 8 min 23 s (commit b4e681c)
==============================================  ===========================================

The skipped item of the floorplan check is the met5 wire test, which has
nothing to judge on a placed DEF. The routed layout is judged by the met5
check.

The Liberty views are written in one run for each corner, with that
corner's library alone. Their clock-to-output for ``out_valid`` at the
smallest load reads 5.01 ns slow, 2.70 ns typical and 1.79 ns fast (6.27,
3.39 and 2.25 ns on release 1.0), so the fast view does not carry the slow
corner's delays, and the shorter clock trees show in every corner.

Against release 1.0
-------------------

========================================  ==============  ==============
figure                                    release 1.0     release 1.1
========================================  ==============  ==============
setup slack at ss                         +0.096 ns       +0.630 ns
hold slack, worst corner                  +0.055 ns       +0.049 ns
power (estimate)                          199.1 mW        188.4 mW
clock power (estimate)                    40.1 mW         29.0 mW
hold buffers                              1,097           434
mean ``clk`` arrival at ss, sign-off      4.693 ns        3.499 ns
mean ``clk`` arrival at ss, own report    5.130 ns        3.821 ns
spread of ``clk`` arrivals, sign-off      0.550 ns        0.634 ns
local skew at ss, own report              0.538 ns        0.463 ns
latest macro clock pin at ss              6.109 ns        3.879 ns
clock-net slew at ss (own check)          0.3005 ns       0.3150 ns
register clock-pin slew at tt             118 ps          132 ps
port skew at ss                           0.262 ns        0.249 ns
IR drop (estimate)                        1.24%           1.17%
cell area                                 582,969 um2     560,575 um2
========================================  ==============  ==============

The release 1.0 figures are from signoff-3 and its parasitics, and the
release 1.1 figures from signoff-4 and its parasitics.

Sign-off and our clock report measure the clock differently, and each row
compares one figure of both releases. Sign-off's mean arrival
(``clock_latency_ns``) is taken over the 9,375 register clock pins of
``clk``, each midway between its early and late arrival, and its port skew
is measured from that mean. Our clock report's mean takes late arrivals
over 9,393 sinks, the SRAM clock pins included. Sign-off's spread
(``clock_skew_ns``) is the latest register clock pin less the earliest,
wherever they sit, and sign-off sets no limit on it.

The spread rose while our local skew fell because the spread pairs
registers that never exchange data. Between the 1st and the 99th
percentile the arrivals spread by 0.468 ns, against 0.469 ns on release
1.0. The rise comes mostly from one tap at the north edge
(``clk_trunk11017_tap0``), whose 25 registers of ``u_regs`` and
``u_input`` arrive up to 0.12 ns ahead of the 1st percentile. The latest
registers are 24 select registers of ``g_window[1]`` behind two gate
copies. No timing path joins the two groups, so they never form a launch
and capture pair in our local skew. That is set by the pairs that do
exchange data, and its two worst pairs on release 1.1 run from
``u_sequencer`` clamp registers to window registers on the other half of
the trunk. The run record signoff-4 has the trace.

Open and not checked
--------------------

Two items stay open in ``signoff/pending``. Their keys are the project's
own, which the sign-off command does not judge.

The first is the clock-net slew. An earlier reading held that the sign-off
electrical check judges no clock-network pin at all. We checked it
on the release 1.0 layout at ss with sign-off's parasitics and the
functional SDC in OpenROAD's timer. With the SDC's clock-path limit set to
0.20 ns and the design limit to 0.28 ns, ``report_check_types -max_slew
-violators`` flagged 47,273 pins, and 60 of them are on the clock network
(30 clock buffer pins, 5 clock gate pins and 25 trunk diodes, all judged
against 0.28 ns, worst 0.300 ns), while no register clock pin is over. With
the 0.20 ns clock-path limit alone, none of the 348 clock-network pins over
0.20 ns was flagged, and a 0.20 ns data-path limit of the clocks flagged all
of them. So the timer holds clock-network pins to the design limit, 0.75 ns
in our SDC, and never applies the clock-path limit. Our clock-slew check
stands in and passes (above). The ff and tt corners, the shift mode and the
sign-off command's own script were not tried.

The second is the local skew target of release 1.1, at most 0.40 ns at ss,
which the trees miss at 0.463 ns. The run record clock-power has the trials
and the cause.

The weaknesses listed with release 1.0 stay: the odd SHEAR values are not
simulated, the zero fit divisor branch can't be reached, the four-state
run only counts unknown data outputs, the discarded set at a frame start is
reached only by two directed cases, and the sign-off command counts mutant
106, which our proof shows equivalent, as a survivor.

Not run for this release: the SHEAR 6 and 8 regressions, the equivalence
proof of the routed netlist outside the sign-off command (its equiv check
passed on the routed netlist), the Liberty views' comparison between
corners, and the trials' layouts beyond the checks named in clock-power, and any
silicon measurement.
