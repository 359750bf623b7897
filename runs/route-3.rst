route-3: slew margin and repair price on the route-2 netlist
=============================================================

Route-2 left two misses at sign-off: a hold buffer (clkbuf_1 on the scan_in[2]
path) 290 um from its one load, read at 0.87 ns of slew, and one setup endpoint
at -0.0096 ns. The flow had read that slew at 0.71 ns, under the 0.75 ns limit,
so nothing repaired it. The hold repair at global route had put the buffer
there, and no slew repair ran after it.

We changed three things in the flow (commit 9a5cd82) and ran the layout again
from the floorplan on the unchanged netlist (31,318 cells, ``make gds``, 8
threads):

* slew repair keeps 20% of each limit in hand, and runs again after the hold
  repair on the global routes and in the ECO,
* the repairs on the global routes and in the ECO may spend more area for
  setup (the core is under half full),
* the ECO aims at 0.05 ns of setup and 0.02 ns of hold, and also runs on a
  slew miss.

==================  ============  ==========
stage               setup WNS     hold WNS
==================  ============  ==========
cts                 +0.24         +0.09
global_route        +0.23         +0.10
detail_route        -0.12         +0.04
eco                 -0.12         +0.09
==================  ============  ==========

The flow's own extraction read -0.12 ns on nine endpoints, all ripple carries
of the lanes' partial sums (twelve full adders of 0.8 ns each in a row). The
ECO's repair found no move that paid on them.

A partial sign-off run read it quite differently (``--only electrical,slack
-j 4``, out folder part4)::

    slew/func/ss_100C_1v60: 0 pins over; worst reset_tree_0_4_460/A 0.7082 ns (at most 0.75)
    setup/func/ss_100C_1v60: 0.069116 ns (at least 0), g_lane[3].u_lane.gradient_error[6][2]$_DFF_P_/Q
      to g_lane[3].u_lane.partial_sum[3][11]$_DFF_P_/D
    figures: setup_slack_ns=0.069116 hold_slack_ns=0.091727

Both checks passed on their items. They were marked failed only because the
pending rows for slack and electrical no longer had a miss under them. So the
slew fix works, and sign-off again reads the worst path some 0.19 ns better
than the flow, as on route-1. We did not want to close on that gap alone, so
the next run gives synthesis room for what the layout loses (route-4). No DRC,
LVS or other check was run on this layout.
