route-1: first clock trees, routing and GDS
===========================================

The placed block of place-1 went through the clock trees, global and
detailed routing with antenna repair, the ECO stage, fill and decap, the
stream and the hand-off views (``make final views``, 8 threads).

==================  ========  ============  ==========  =====  ===============================
stage               run time  setup WNS     hold WNS    TNS    notes
==================  ========  ============  ==========  =====  ===============================
detail_place        6 s       +0.04         +0.18       0      ideal clocks
cts                 57 s      +0.22         +0.10       0      clk latency 3.47 to 3.58 ns,
                                                               skew 108 ps; reg_clk skew 4 ps
global_route        25 s      +0.16         +0.10       0      no overflow
detail_route        34 s      +0.00         +0.05       0      router DRC 0, antennas 0
eco                 22 s      +0.001        +0.05       0      nothing to repair
finish              27 s      +0.00         +0.05       0      DRC 0, antennas 0
==================  ========  ============  ==========  =====  ===============================

Slack is as the flow reports it, at ss with maximum RC and ff with minimum
RC, and from detailed routing on it is read after extraction. The sign-off
run that followed read +0.190 ns setup and +0.046 ns hold (signoff-1).

The routed block holds 42,324 logic cells, 51,834 taps, the nine SRAMs and
306,358 fill and decap cells, and it takes 48.3% of the core without fill.
The write bus of the line buffers (233 nets) routes 97.3 mm against 84.9 mm
of half perimeter, with no overflow along it (finding DR-7). Six met2 gcell
edges are over the capacity that the 25% adjustment leaves, all with free
tracks.

What the tree stage changed and why:

* Placement had strung the core reset into a chain of about 15 buffers
  (9.7 ns arrival). The tree stage removes those 439 buffers and rebuilds the
  4,579 sinks as a tree from clusters of nearby pins.
* The same is done for ``scan_en`` (9,596 sinks) and ``scan_mode``. Timing
  repair had restrung the scan_en tree, which left 2,749 SCE pins at 2.78 ns
  of slew, so the trees are kept out of repair.
* 51 ports drove logic without a buffer, and they are now buffered.
* Clock leaves are held to met1 to met4 net by net, since 17 leaf nets that
  reach only clock gates had been routed on met5.

Still failing after this run, carried to the next:

* Slew on 25 pins of the core reset tree at ss, worst ``reset_tree_0_3_481/A``
  at 1.143 ns against 0.75 ns. One buf_8 drives eight branches spread over
  about a millimetre.
* The trunk report. The met5 trunks are at the minimum width (1.6 um),
  because with a double-width rule on met5 the global router gave the trunks
  no met5 at all, and the rule now doubles met4 only. The report lists 40 mm
  of met5 trunk as ``FAIL width`` and about 850 um of met1 to met3 outside
  pin access.

The flow did not time shift mode, nor the port registers against the mean
clock arrival (sign-off's clocks check judges those).
