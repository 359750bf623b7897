route-5: planned clock trees, chains that end on reset flops, no overflow
=========================================================================

We built the flow of commit 3507fc4 on the netlist of route-4 (31,932 cells)
with ``make views``, in a clean build folder at 8 threads. Four changes since
route-4 went into it:

* The clock tree stage builds the structure of *Asansol-EPI design plan*,
  Clock structure, which the run record clock-trials arrived at.
* Scan stitching ends each chain on the flop with a reset nearest its output
  pin.
* Rows stop 12 um from the macros.
* The global-route stage removes its congestion report before each route.

A second build of the same commits in a clean clone (``make final``, 8
threads) gave a final DEF identical to this one, apart from its header. An
earlier build in the used folder had differed from global routing on,
because the router writes the congestion report only where an edge is over
capacity, and the overflow relief had read the report left by route-4. Commit 3507fc4
removed that dependence.

==================  ========  ============  ==========
stage               run time  setup WNS     hold WNS
==================  ========  ============  ==========
cts                 20 s      +0.14         +0.09
global_route        19 s      +0.27         +0.10
detail_route        28 s      +0.02         +0.08
eco                 28 s      +0.08         +0.07
finish              24 s      +0.08         +0.07
==================  ========  ============  ==========

Slack is as the flow reports it (ss with maximum RC, ff with minimum RC),
and TNS is 0. The ECO found +0.022 ns and +0.083 ns on the extracted route, repaired, and
routed 87 nets again. Router DRC 0 and antennas 0 after the route, the ECO
and the finish.

The stage log gives this clock structure:

* 100 clock gates and 1,546 copies by location
* ``clk`` with 3,807 pins in 128 regions and 313 taps, and two feed repeaters
  over 1130 um to the top branch point at (1636, 1121) um
* ``reg_clk`` with 135 pins in 8 regions
* 191 trunk nets between buffers, the longest 672 um of half perimeter (a
  branch net that fans to the taps of a region)
* tap balance in two rounds (252 delay stages), after which the latest
  register below each ``clk`` tap lay at 4.897 to 5.125 ns, against 3.964 to
  4.979 ns before, on the placement estimates at ss with the late derate
* 437 diodes beside the loads of the trunks of 100 um and more

The first global route ended with no gcell edge over capacity (three rounds
of rip-up took 1,163 edges to none), and neither the routes after the
repairs nor the antenna repair left one. The line-buffer write bus
(235 nets) took 65.6 mm of global route against 59.1 mm of half perimeter.

Measured on this layout by ``make own-checks`` and our other checks::

    die                           3252.20      2042.72        6643334
    core                          3231.96      2020.96        6531662
    logic                           44717         582969
    utilization 49.1% (cells, taps and macros over the core), 96.0% with fill and decap

    Trunk nets: 515, leaf nets: 2287
    Trunk report: every trunk segment on met4 or met5 at twice the minimum width

    Met5 check: no signal net on met5

    Clock slew ss: 15565 clock-net pins, worst 0.3138 ns at clk_trunk0000_branch4/A, margin +0.0862 ns
    Clock slew ff: 15565 clock-net pins, worst 0.1412 ns at clk_trunk0000_branch4/A, margin +0.2588 ns
    Clock slew tt: 9510 register clock pins, worst 0.1270 ns, margin +0.0230 ns

    fourstate (RTL):     0 unknown control outputs, 0 cycles with unknown data outputs
    fourstate (netlist): 0 unknown control outputs, 0 cycles with unknown data outputs

Against route-4:

=========================================  ====================  ==================
figure                                     route-4               route-5
=========================================  ====================  ==================
setup / hold WNS after finish (flow)       +0.03 / +0.10         +0.08 / +0.07
gcell edges over capacity, last pass       3 (by 1 track)        0
trunk report                               207 faults            passes
worst clock-net slew (flow parasitics)     0.577 ns, 83 over     0.3138 ns at ss
four-state run of the routed netlist       scan_out 1, 5, 6, 7   0 unknown
                                           unknown
logic cells                                42,554                44,717
logic area (um2)                           537,734               582,969
utilization without fill                   48.4%                 49.1%
=========================================  ====================  ==================

``make scan-shift`` on the final layout (Verilator) passed all eight chains::

    chain 0: length 1338, 6783 edges, 5454 checks, 0 errors
    chain 5: length 127, 6783 edges, 6665 checks, 0 errors
    flops: 9496 listed, 1734514 checks, 0 errors
    PASS

Its first two tries stopped at the 25-minute limit of the C++ build, on a
machine busy with the sign-off run. The script now builds without
optimization, in about two minutes. The same bench under Icarus, with the
kit's zero-delay models, failed six chains with 249,999 errors, because flops
behind the deeper clock paths sample the new values of their neighbours
there. Sign-off times hold in shift mode at +0.055 ns on this layout, and
Verilator shows no error. We take the Icarus result for a fault of the
zero-delay models with these trees, and the scan shift script notes this in
its Icarus branch.

The trunk report counts 515 trunk nets, more than the 191 of the plan,
because a tap whose loads are all leaf buffers, and each delay stage, is a
trunk by the report's definition (all loads are buffers). The clock slew
figures above are on the flow's parasitics. Those on the parasitics of
sign-off are in the record signoff-3.
