place-1: first placement of the whole block at 12.12 ns
=======================================================

The whole RTL at SHEAR 10 went through synthesis, the floorplan of the plan,
taps, the power grid, the scan swap, global placement, scan stitching and
detailed placement, with scan flops, clock gates, the grade's derates and
uncertainty and the 0.75 ns slew limit of the func constraints in force
(clocks ideal). The flow ran as ``make place`` with 8 threads.

======================================  =====================================
figure                                  value
======================================  =====================================
cells after synthesis                   31,273 with the nine SRAMs
flops, clock gates                      9,510, 100
core (width x height)                   3231.50 x 2020.96 um, aspect 1.599
die                                     3251.74 x 2042.72 um
utilization at the scan swap, placed    46.0%, 47.5%
worst setup slack, TNS (ss)             +0.04 ns, 0
worst hold slack (ss, ideal clocks)     +0.18 ns
run time                                about 1 minute for all layout stages
======================================  =====================================

The worst paths end in the lanes' final sum, an eleven-level ripple of full
adders::

    Startpoint: g_lane[3].u_lane.partial_sum[1][3]
    Endpoint:   g_lane[3].u_lane.total_sum[13]      slack +0.04

followed by ``g_lane[0].u_lane.gradient_error[4][1]`` to ``partial_sum[2][12]``
(+0.25 ns) and the selection's confidence divisor (+0.26 ns, a ten-level
ripple). About 40 endpoints of the lanes' sum tree lie within 0.4 ns. The
placed slack meets the target of no worse than -0.6 ns with no RTL change,
so none was made. The lanes' final sum is the first stage to split if the
clock tree and routing take that margin.

Placement buffered the core reset as a long chain (recovery slack +2.4 ns
at an arrival of 9.7 ns). The clock-tree stage rebuilds it as a tree. The
placer left the channels between the macros nearly empty, and no placement
blockages were needed.

Not checked in this run: hold at the fast corner, clock trees, routing.
