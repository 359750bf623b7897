route-4: synthesis with room for the layout, outline held at the freeze
=======================================================================

Synthesis keeps no timing margin. For route-3 it built each path just fast
enough for its estimate of the layout (0.04 ns to spare), and the ripple
carries of the partial sums in the lanes then missed by 0.12 ns in the flow
after detailed routing. We now let synthesis time with the grade's late derates
taken 5% higher (1.169 on cells, 1.103 on nets, constraints/synthesis.sdc,
commit 83a29fa). The layout and sign-off keep the grade's figures.

The netlist grew from 31,318 to 31,932 cells and its area by 0.1%. At 46%
that would have widened the core by 1.84 um, so the floorplan now takes the
core declared at RTL freeze (3231.96 x 2020.96 um, commit
a836d27), which gives 46.0% for this netlist. The whole flow then ran from
synthesis to the hand-off views (``make views``, 8 threads, about 28 min of
which the layout stages took 7).

==================  ========  ============  ==========
stage               run time  setup WNS     hold WNS
==================  ========  ============  ==========
cts                 42 s      +0.41         +0.09
global_route        22 s      +0.35         +0.10
detail_route        198 s     +0.02         +0.06
eco                 122 s     +0.03         +0.10
finish              23 s      +0.03         +0.10
==================  ========  ============  ==========

Slack is as the flow reports it (ss with maximum RC, ff with minimum RC),
and TNS is 0. The ECO resized 111 cells, added 483 hold buffers and routed 172 nets again.
Router DRC 0 and antennas 0 after the route, the ECO and the finish. The
last global-route pass left 3 gcell edges over the adjusted capacity by one
track each, all with free tracks (route-2 had one). The detailed router met
all rules there.

=========================================  ==================  ==================
figure                                     route-3             route-4
=========================================  ==================  ==================
cells at synthesis                         31,318              31,932
setup WNS after detailed route (flow)      -0.12               +0.02
setup WNS after the ECO (flow)             -0.12               +0.03
hold WNS after the ECO (flow)              +0.09               +0.10
=========================================  ==================  ==================

Measured on this layout by ``make own-checks``::

    die                           3252.20      2042.72        6643334
    core                          3231.96      2020.96        6531662
    logic                           42554         537734
    utilization 48.4% (cells, taps and macros over the core), 98.4% with fill and decap

    Met5 check: no signal net on met5

    Trunk nets: 522, leaf nets: 585
      met1 FAIL layer             104.3 um
      met2 FAIL layer              57.1 um
      met3 FAIL layer            1105.4 um
      met4 FAIL width               4.8 um
      met4 ok                   46141.0 um
      met5 ok                   38739.5 um
    Trunk report: 207 faults

    Clock slew: 11773 clock pins, worst 0.577 ns, 83 over the limit

The scan shift simulation on the final netlist passed all eight chains
(1,338 or 1,339 flops on clk, 127 on reg_clk, 0 errors). The four-state
simulation of the routed netlist failed. Its scan_out bits 1, 5, 6 and 7
stay unknown after reset, because those chains end on data flops without
reset. The RTL run passes, since scan_out is tied low there.

The whole sign-off on this layout passed (signoff-2). The clock-slew and
trunk misses above are outside what sign-off judges and stay open in
``signoff/pending``.

A scratch trial on this layout, with sign-off's parasitics and no routing
change, sized up the five weakest drivers of the clock nets over 0.40 ns
(clkinv_2, buf_6, inv_8, inv_12 and buf_12 to the largest of their kind).
The count fell from 46 to 27 pins (worst 0.441 ns) and hold to +0.058 ns,
but the larger inputs moved the miss one level up. The upper levels already
drive large inverters (inv_12 and inv_16 inputs) on each branch, and
clknet_0__00672_ reaches 0.403 ns at an inv_16 over only 150 um. The fix
belongs in the tree build, with smaller branch inputs or more levels, and
not in the ECO, and this trial was not kept.
