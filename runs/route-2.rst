route-2: rebuilt layout with the fixes from the first sign-off run
==================================================================

We ran the whole flow again from synthesis (``make views``, 8 threads, 2 min
37 s for the layout stages) after the fixes that the first whole sign-off run
(signoff-1, on route-1) called for:

* and2_0 is kept out of synthesis and repair. Beside a decap cell its npc
  layer leaves a 0.16 um notch, which was the one npc.2 error of the sign-off
  DRC. We placed each cell of the netlist between decap cells in both
  orientations and scanned its npc layer, and no other cell does this. The
  tie-cell padding is now held in the legalization of the
  global-route and ECO stages too.
* The typical corner joined the hand-off views: a Liberty view from the
  typical library and parasitics extracted with the nominal rules, each view
  written by a separate run of the layout tool.

Synthesis gave 31,318 cells. The layout stages:

==================  ========  ============  ==========  ===========================================
stage               run time  setup WNS     hold WNS    notes
==================  ========  ============  ==========  ===========================================
cts                 57 s      +0.24         +0.09       clk latency 3.75 to 3.83 ns, skew 87 ps
global_route        23 s      +0.21         +0.10       no overflow after the last pass
detail_route        98 s      -0.03         +0.05       router DRC 0, antennas 0
eco                 107 s     -0.01         +0.09       repair on the extracted route, 183 nets
                                                        routed again, router DRC 0
finish              29 s      -0.01         +0.09       DRC 0, antennas 0, TNS -0.02
==================  ========  ============  ==========  ===========================================

Slack is as the flow reports it (ss with maximum RC, ff with minimum RC). On
route-1 sign-off read 0.19 ns more setup slack than the flow did. No whole
sign-off run was made on this layout, so its sign-off slack rests on the
partial run below.

Measured by ``make measure-outline`` on this layout::

    die                           3252.20      2042.72        6643334
    core                          3231.96      2020.96        6531662
    logic                           42488         536762
    utilization 48.4% (cells, taps and macros over the core), 98.4% with fill and decap

Of our checks on the final DEF, the met5 check passes (no signal net has a
met5 shape) and the trunk report fails with 323 faults::

  met1 FAIL layer              66.5 um
  met2 FAIL layer             128.0 um
  met3 FAIL layer             791.6 um
  met4 FAIL width             644.2 um
  met4 ok                   43241.9 um
  met5 FAIL width             724.1 um
  met5 ok                   40210.4 um

So 83.5 mm of trunk is on met4 and met5 at double width and 2.35 mm is not.
The rest are tapered segments near the buffer pins on met4 and met5, and met1
to met3 stretches that the router took outside pin access. The next step is
to look at those segments net by net. No fix was tried in this run.

A partial sign-off run on this layout (``--only
structure,electrical,slack,corners,parasitics,antenna,routing``, out folder
part2, 4 threads) passed structure, antenna, parasitics, constrained and sdc,
and failed two checks::

    FAIL  electrical   17 of 19 items passed, 328 s
            fail slew/func/ss_100C_1v60: 2 pins over; worst load_slew7608/A 0.8701 ns (at most 0.75), hold13092/X 0.8701 ns (at most 0.75)
    FAIL  slack        44 of 45 items passed, 330 s
            fail setup/func/ss_100C_1v60: -0.009587 ns (at least 0), out_ready to u_select.out_data[1]$_DFFE_PN0P_/D; 1 of 19458 endpoints miss

The reset-tree slew of signoff-1 is gone. The remaining slew is one hold
buffer that drives a load buffer, and the setup miss is the path from the
output handshake port that the flow already read at -0.015 ns. Both are for
the ECO stage. The corners check passed (12 of 12). The routing check had
not reported when this record was written, and no result of it is recorded
here.

Against route-1 and its sign-off run:

=========================================  ==================  ==================
figure                                     route-1             route-2
=========================================  ==================  ==================
setup WNS after finish (flow)              +0.00               -0.01
hold WNS after finish (flow)               +0.05               +0.09
setup slack (sign-off)                     +0.190 (signoff-1)  -0.009587 (part2)
data pins over 0.75 ns slew at ss          25 (signoff-1)      2 (part2)
npc.2 DRC markers                          1 (signoff-1)       not run
logic cells                                42,324              42,488
utilization without fill                   48.3%               48.4%
=========================================  ==================  ==================

We tried an ECO round on this layout with a 0.03 ns setup margin,
``repair_design`` after the hold repair, and slew misses as a trigger.
Sign-off read it again (``--only electrical,slack,corners``, out folder
part3) at -0.0096 ns of setup with the same two slew pins, and the change was
not kept. The reports give these causes:

* The setup endpoint is reached from ``out_ready`` under its 5.5 ns input
  budget, and the path starts with a hold delay cell (dlygate4sd1_1, 0.71 ns)
  that the fast corner needs on that port. The remaining ten levels of the
  output select take 4.2 ns.
* The slew pin is a hold buffer (clkbuf_1) placed 290 um from the one buffer
  it drives. Upsizing that buffer, or moving it beside its load, is the next
  ECO step.
