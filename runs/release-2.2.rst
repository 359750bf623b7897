release-2.2: sign-off of the status sender's wait
=================================================

Release 2.2 is release 2.1's layout (DEF 15447620..., rebuilt under
``build/eco2/hit``) with the status sender's wait made in 30 more spare
cells and one tie output, routed on met1 to met3 (run record eco-3).
signoff-9 is the whole sign-off of ``signoff/asansol_epi_eco2.toml`` with
``--record``, on the layout built from commit 55484d0 (DEF 53573462...,
GDS 7b7d5c21...), with the bench, assertion and late-sampling files of
commit 99cb1f0.

signoff-9
---------

::

    SIGNOFF PASS asansol_epi_eco2: 30 passed; not applicable: rebuilt, levels, faults, record
    PASS  bench        16 of 16 items passed (12 runs, short_resets at reg_clk 60 ns)
    PASS  coverage     lines 99.766 % (852 of 854), branches 99.405 % (334 of 336)
    PASS  mutants      all 100 % (30 of 30), control 95 % (19 of 20)
    PASS  gatesim      24 of 24: every run on the synthesized and the final netlist,
                       from three random starts and from all ones
    PASS  equiv, rtl   9576 of 9576 registers' next states proved equal
    PASS  frozen       base_layers, pins, pin_order, outline, met4, via3, met5, via4: 0 changes
    PASS  crossings    59 under qualified/*status_bus_*, 27 under qualified/*config_bus_*, 0 unlisted
    PASS  goals        cells added, removed, moved, resized 0; die 5.3917e+06; power 187.27;
                       clock power 28.298; setup 0.4136; 4000 cycles a kpixel; row latency 33

DRC (1760 s) and LVS passed, with the rest. The 29.2 minute run followed an
earlier whole run of a layout with two counter flops on clock-gate taps,
which passed sign-off too but missed our skew check (run record eco-3, trial
f), and a run on the first bench, which failed only because release 2.1's
four pending rows no longer had anything failing; they left
``signoff/pending`` in commit 171ad13. The survivor among the control
mutants is release 2.0's (``write_pending`` of the aggregation never reset,
which a stale write into a slice word that row 0 rewrites before any read
cannot show).

Release run
-----------

``signoff run signoff/asansol_epi_eco2.toml --release`` on the same layout,
files and pending list (28.6 min)::

    PASS  record       17 of 17 items passed
    SIGNOFF PASS asansol_epi_eco2: 31 passed; not applicable: rebuilt, levels, faults

Before and after
----------------

Release 2.0 from signoff-7, release 2.1 from signoff-8 and release 2.2 from
signoff-9; own figures on each run's parasitics:

=======================================  ===============  ===============  ===============
figure                                   2.0              2.1              2.2
=======================================  ===============  ===============  ===============
setup slack at ss                        +0.4136 ns       +0.4136 ns       +0.4136 ns
hold slack, worst corner                 +0.0621 ns       +0.0544 ns       +0.0544 ns
power (estimate)                         187.2 mW         187.21 mW        187.27 mW
clock power (estimate)                   28.3 mW          28.29 mW         28.30 mW
local skew at ss, own report             0.403 ns         0.403 ns         0.403 ns
clock-net slew ss / ff, own check        0.334 / 0.159    0.3338 / 0.1590  0.3338 / 0.1589
register clock-pin slew tt               0.1326 ns        0.1326 ns        0.1326 ns
cells                                    273,947          273,947          273,947
spare cells used                         0                45 in 14 groups  75 and a tie
                                                                           output in 20
                                                                           groups
nets rerouted against release 2.0        0                73               121
registers (sign-off's equivalence)       9,568            9,571            9,576
DRC, LVS                                 0, clean         0, clean         0, clean
masks that differ from release 2.0       none             mcon to met3     mcon to met3
masks that differ from release 2.1       n/a              none             mcon to met3
=======================================  ===============  ===============  ===============

Release 2.2 used 5 flops, 5 a22o, 4 mux2, 3 nand2, 9 inverters and 4
buffers (7 inverters as logic, the rest as repeaters). Its 50 changed nets
include two of release 2.1's, the tie nets of spare_16_18 and spare_14_16;
no other net of release 2.1 changed. The longest new net is 303.3 um and the
worst new slew 0.409 ns at ss (final stage's changed-net report).

The chosen leaves, routed load and worst pin slew (ns, worst of the two
corners) on release 2.1's layout with the flow's parasitics, and on release
2.2's with the flow's and with signoff-9's:

========================  =========  ======  ======  =========  =========  =============
leaf                      size       2.1 fF  2.2 fF  2.1, flow  2.2, flow  2.2, sign-off
========================  =========  ======  ======  =========  =========  =============
clk_trunk01017_leaf1_net  clkbuf_8   33.9    45.6    0.1153     0.1440     0.1364
clk_trunk01111_leaf1_net  clkbuf_4   15.1    18.8    0.0996     0.1156     0.1047
clk_trunk11015_leaf2_net  clkbuf_8   38.6    44.5    0.1268     0.1409     0.1283
clk_trunk11014_leaf0_net  clkbuf_16  52.6    63.1    0.1117     0.1264     0.1144
clk_trunk11017_leaf1_net  clkbuf_4   22.5    25.9    0.1319     0.1434     0.1506
========================  =========  ======  ======  =========  =========  =============

The local skew at ss is the same 0.403 ns on the same pair as in releases 2.0
and 2.1; the wait bit's flop now joins the worst launch-after-capture pair at
0.332 ns. It stays open against the 0.40 ns target in ``signoff/pending``.

Worst paths
-----------

Worst setup and hold path of each mode at ss and ff (slack in ns, from the
sign-off reports; release 2.0's and 2.1's paths in run record release-2.1):

=====================  =======  =======  =======  ==========================================
mode, check, corner    2.0      2.1      2.2      path in release 2.2
=====================  =======  =======  =======  ==========================================
func setup ss          +0.4136  +0.4136  +0.4136  g_lane[3].u_lane.fraction_transit[5][0] to
                                                  g_lane[3].u_lane.gradient[5][10]
func hold ss           +0.3087  +0.3087  +0.3087  g_aggregate[2]...past[0][1] to
                                                  g_aggregate[2]...u_macro/din0[17]
func setup ff          +2.8628  +2.8627  +2.8625  in_view[2] to u_input.word_view[2]
func hold ff           +0.0621  +0.0544  +0.0544  u_select.fifo_word[13][15] to
                                                  u_select.fifo_word[11][15]/SCD
shift setup ss         +9.7296  +4.9567  +4.9568  rst_n to spare_24_8_flop/D
shift hold ss          +0.3087  +0.3087  +0.3087  as func hold ss
shift setup ff         +11.459  +9.6864  +9.6865  rst_n to spare_24_8_flop/D
shift hold ff          +0.0621  +0.0544  +0.0544  as func hold ff
=====================  =======  =======  =======  ==========================================

Bench and own checks
--------------------

On the layout of signoff-9: clock-net slew 0.3338 ns at ss and 0.1589 ns at
ff, register clock pins 0.1326 ns at tt, local skew 0.403 ns (``make
eco-clock-checks`` passes; it failed at 0.645 ns on trial f's layout), the
floorplan check with the 76 used spares listed (124 passed; it failed on the
unlisted tie output before), the scan shift through all eight chains (9,554
flops, 0 errors), four-state runs of the patched RTL and the routed netlist
(PASS), the mask comparison against release 2.0 and against release 2.1 (17
passed each; mcon, met1, via, met2, via2 and met3 differ), trunk report,
met5 check and outline clean.

``make eco-late-sync`` (the bench with the late-sampling synchronizer model)
passes 13 of its 15 runs: every short-reset sweep at 60 ns, at 50% and 100%
late, and every sign-off run at 50% late but ``resets``. ``resets`` at 50%
and ``short_resets`` at 100% late, both at 40 ns, fail on
``config_load_idle``::

    %Error: epi_regs.sv:429: Assertion failed in asansol_epi_tb.dut.u_regs.config_load_idle

A core reset that cuts the core's configuration acknowledge leaves the
register side a stale low acknowledge, and it loads a new configuration bus
while the core holds its acknowledge for the old bus, which it took again.
No take copies a changing bus (``config_bus_held`` holds), but the new bus
can go untaken. The runs stay in, the finding stands in
``signoff/pending`` (own:late_sync), and the interface says what a host
should do.

The late-sampling sweeps set the stated 60 ns: with every change taken late,
the load assertion passes at 60 ns and fails at 61 ns (5 clk periods are
60.6 ns), and the take assertion alone passes at 72 ns and fails at 74 ns.
A run at 66 ns, 10% slower than stated, fails on ``status_load_idle``, the
premise of the take, not on the take assertion itself::

    build/eco2/late_sync/verilator/Vasansol_epi_tb +test=short_resets +reg_period_ns=66 +late_percent=100 +period_ns=12.12
    %Error: epi_regs.sv:432: Assertion failed in asansol_epi_tb.dut.u_regs.status_load_idle

Count mutants run by hand on copies: ``wait_count == 4'd14``, ``== 4'd11``
and the early term ``!wait_count[3]`` are each killed by the sign-off bench
(``resets`` and ``short_resets`` at 60 ns, through the first-load check) and
by ``make eco-late-sync``. ``status_bus_held`` fails on release 2.1's RTL in
``floor_resets``.

make signoff from an empty build
--------------------------------

``make signoff`` in a clean clone of commit 171ad13 with an empty build
folder and an empty HOME (65 min) rebuilt release 2.0 to signoff-7's DEF
(b1f72cf7...) and GDS (edb9eff4...) with SIGNOFF PASS (29 passed), release
2.1's layout to signoff-8's DEF (15447620...), and release 2.2 to
signoff-9's DEF (53573462...) and GDS (7b7d5c21...), whose sign-off failed
only on the record check, because that commit's ``runs/signoff.csv`` still
held release 2.1's figures (excepted endpoints 9,850 against 9,860);
signoff-9's row was committed after it. In the same build folder, brought to
commit 78de002, the ECO stamps removed as ``make signoff`` does, ``make
eco-signoff`` rebuilt both changes to the same digests and gave SIGNOFF
PASS (30 passed) in 37 min, and every own check passed (local skew 0.403
ns, floorplan 124 passed, scan shift 9,554 flops with 0 errors, four-state
runs PASS, mask comparisons 17 passed each).

Not run: a silicon test, and an equivalence proof of the routed netlist
outside sign-off.
