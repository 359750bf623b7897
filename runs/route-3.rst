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

* Slew repair keeps 20% of each limit in hand, and runs again after the hold
  repair on the global routes and in the ECO.
* The repairs on the global routes and in the ECO may spend more area for
  setup, because the core is under half full.
* The ECO aims at 0.05 ns of setup and 0.02 ns of hold, and also runs on a
  slew miss.

==================  ============  ==========
stage               setup WNS     hold WNS
==================  ============  ==========
cts                 +0.24         +0.09
global_route        +0.23         +0.10
detail_route        -0.12         +0.04
eco                 -0.12         +0.09
==================  ============  ==========

After extraction the flow read -0.12 ns on nine endpoints, all of them ripple
carries of the partial sums in the lanes (twelve full adders of 0.8 ns each
in a row). The repair in the ECO found no move that helped them.

A partial sign-off run read it quite differently (``--only electrical,slack
-j 4``, out folder part4)::

    slew/func/ss_100C_1v60: 0 pins over; worst reset_tree_0_4_460/A 0.7082 ns (at most 0.75)
    setup/func/ss_100C_1v60: 0.069116 ns (at least 0), g_lane[3].u_lane.gradient_error[6][2]$_DFF_P_/Q
      to g_lane[3].u_lane.partial_sum[3][11]$_DFF_P_/D
    figures: setup_slack_ns=0.069116 hold_slack_ns=0.091727

Both checks passed on their items. They were marked failed only because the
pending rows for slack and electrical no longer had a miss under them. The
slew fix works, and sign-off again reads the worst path some 0.19 ns better
than the flow, as on route-1. We did not want to close on that gap alone, and
the next run gives synthesis room for what the layout loses (route-4).

=========================================  ==================  ==================
figure                                     route-2             route-3
=========================================  ==================  ==================
setup WNS after the ECO (flow)             -0.01               -0.12
hold WNS after the ECO (flow)              +0.09               +0.09
setup slack (sign-off)                     -0.0096             +0.069116
worst data-pin slew at ss (sign-off)       0.8701 ns           0.7082 ns
data pins over 0.75 ns slew at ss          2                   0
=========================================  ==================  ==================

No DRC, LVS or other check was run on this layout.
