release-2.3: configuration and decode after a discarded first set, and the handshake legs
=========================================================================================

Release 2.3 is release 2.2's RTL with two mends, laid out afresh by the
flow with a new bound on the handshake legs. signoff-11 is the whole
sign-off of ``signoff/asansol_epi.toml`` with ``--record`` on the layout
built from commit ffcbdf4 (DEF 164757da..., GDS 58d9efd0...), with the bench
of commit 4472872.

Causes and fixes
----------------

Configuration. A discarded set that took row index 0 advanced the index and
applied nothing. After a core reset the applied configuration is the reset
one, so with a first set that failed at view 4 word 10 the rows ran on K 2,
COST_SHIFT 4, no floor and 384 rows until index 0 came round. The sequencer
now sets ``frame_due`` for such a set, the indices after it follow the
pending FRAME_ROWS, and the next row to start applies the pending
configuration but keeps its index and blends (commit 0f1fdca).

Decode. The aggregate decoded a column's old values with the K of the last
slot it had seen, reset 0, so the first blending row after a core reset, and
after the first mend any row that applies a new K without being a frame's
first row, had wrong values in pixels 0 to 2 and in the cost slices. The
lane now passes the K of the slot two cycles ahead to the decode (c7662ac).
The bench's new run then still failed after a core reset, in 1 to 3 words of
pixels 0 to 2: the aggregate's own phase count reset one phase behind the
slots, which reach it seven cycles after the sequencer. It now takes the
phase from the slot, which carries it in every cycle (8cad584).

Handshake legs. ``constraints/crossings.sdc`` bounded each leg at 12.12 ns.
Each of the five handshake bits is now bounded at 1.8 ns from its flop to
its synchronizer's first stage (0aafa4a). On release 2.2's layout with the
flow's parasitics the legs were already 0.98 to 1.23 ns at ss, so the bound
only holds what the layout gave.

Layouts
-------

=======================  ==============================================  ===========================================
layout (commit)          run                                             outcome
=======================  ==============================================  ===========================================
a, mends of K and        ``--only slack,electrical,sdc,exceptions,``     electrical failed: ``reg_rst_n`` met logic
configuration (0aafa4a)  ``constrained``                                 with no buffer; setup +0.368, hold +0.046 ns
b, input ports           ``--only slack,electrical,clocks``, then the    every check passed (goals not measured);
buffered (290ffeb)       layout and logic groups                         setup +0.387, hold +0.055 ns, DRC 0,
                                                                         local skew 0.409 ns
c, phase from the slot   signoff-10, whole, ``--record``                 SIGNOFF PASS, 29 passed; our trunk report
(8cad584)                                                                failed on two met4 pieces of one trunk at
                                                                         the minimum width (0.42 and 2.10 um)
d, trunk repair window   signoff-11, whole, ``--record``                 SIGNOFF PASS, 29 passed; every own check passes
(ffcbdf4)
=======================  ==============================================  ===========================================

Layout a lost the port buffer of ``reg_rst_n``: a placement repair buffer
there made ``buffer_ports`` skip the port, and the timing repair then
removed it. The clock-tree stage now takes such buffers off first (15 on the
layout). On layout c the trunk repair's four rounds kept a jog at the
minimum width in the middle of ``clk_trunk0111_branch0_net``, with the
signal nets within 5 um routed again each time; with the window growing by
5 um a round it cleared in the fourth round. No layout setting was changed
otherwise.

signoff-11
----------

::

    SIGNOFF PASS asansol_epi: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    PASS  bench        16 of 16 items passed (12 runs, discard_reset among them)
    PASS  coverage     lines 100 % (848 of 848), branches 99.7 % (332 of 333;
                       not rtl/epi_reset_sync.sv:18, the scan bypass)
    PASS  mutants      all 100 % (30 of 30), control 90 % (18 of 20)
    PASS  gatesim      24 of 24: every run on the synthesized and the final netlist,
                       from three random starts and from all ones
    PASS  equiv, rtl   9557 of 9557 registers' next states proved equal
    PASS  crossings    59 under qualified/*status_bus_*, 27 under qualified/*config_bus_*, 0 unlisted
    PASS  slack        45 of 45; setup 0.68537 (u_regs.status_acknowledge to its synchronizer), hold 0.061201
    PASS  goals        die 5.3917e+06; power 187.44; clock power 28.339; setup 0.68537;
                       4000 cycles a kpixel; row latency 33
    figures: synth_cells=31574 cell_area_um2=5.6391e+05 wire_length_um=2.1915e+06 exceptions=15
             excepted_endpoints=9768 max_delays_ns=13.92

DRC (1250 s) and LVS passed, with the rest; the run took 29 minutes.

The worst setup path of the block at ss is now a handshake leg against its
1.8 ns bound (+0.685 ns, ``u_regs.status_acknowledge`` to the first stage of its synchronizer); the worst path between registers of ``clk``
is +0.749 ns, ``g_lane[1].u_lane.partial_sum[1][1]`` to ``total_sum[14]``. Hold is +0.061 ns at ff, between two window registers.

The two surviving control mutants are ``frame_due`` never reset, which by
reasoning changes no output (after a core reset the row index is 0, so the
first row start or discarded set after it is a frame start, which sets or
clears the flag before anything reads it), and release 2.0's
``write_pending`` of an aggregate never reset (run record mutants).

Release run
-----------

``signoff run signoff/asansol_epi.toml --release`` on the same layout,
files and pending list (20 minutes)::

    PASS  record       17 of 17 items passed
    SIGNOFF PASS asansol_epi: 30 passed; not applicable: frozen, rebuilt, levels, faults

Bench
-----

The release's bench gained the run ``discard_reset`` (power-up, core reset
with floor 90, core reset with floor 0 on faint random images, a new K
within a frame, and discarded sets that fail while a complete set waits to
start), and ``edges`` now runs inside ``config``, so there are still twelve
runs (about 20 s). The model follows the new rule. Runs on the RTL variants,
at SHEAR 10 and 6 (release 2.2, the configuration mend alone, both K and
configuration mends before the phase fix, and the release):

=========================  ==========  ===========  =================  ==========
run                        2.2         config mend  config and K mend  2.3
=========================  ==========  ===========  =================  ==========
``order``                  fail        fail         pass               pass
``discard_reset``          fail        fail         fail               pass
the other ten              pass        pass         pass               pass
=========================  ==========  ===========  =================  ==========

First errors at SHEAR 10, for example: on release 2.2 ``APPLIED_FRAME_ROWS
reads 00000180 after row 0 started, expected 00000003``; with the
configuration mend alone ``row 12 (row index 1, K 5 COST_SHIFT 2 floor 0): 3
of 512 words differ; first at pixel 0: expected f02d got d83b``; before the
phase fix ``expected f02d got f01c``. The case of discarded sets during a
wait failed on a copy of the RTL with the count of waiting discarded sets
turned off. ``make sim-shear`` passed all 36 runs at SHEAR 6, 8 and 10 on the
release's RTL. At SHEAR 6 the stalls run reports a held row's first result
51 cycles after its set's last word, and 59 at SHEAR 10.

The formal proof of the slice reset mutant (``make prove-slice-reset``, in
CI) failed to elaborate once the aggregate lost its phase count and shift
registers. Its harnesses now drive the lookahead shift and compare the new
mask register (17a7811); both proofs pass, and the variant that also drops
the write address's reset is still not proved, as it must not be.

A probe with 16 two-word discarded sets in one wait (not kept) still matched
the model; by its timing about 14 of them fell inside the wait, so the count's
limit of 15 was approached but not reached.

Own checks
----------

On signoff-11's layout and parasitics:

* clock-net slew 0.288 ns at ss and 0.122 ns at ff, register clock pins
  99.0 ps at tt (``make check-clock-slew``);
* handshake legs 0.963 to 1.115 ns at ss, pairs 2.174 ns (status) and
  2.017 ns (configuration), 1.031 and 0.952 ns at tt, 0.661 and 0.607 ns at
  ff (``make handshake-legs``, seen failing with the pair limit at 2.1 ns);
* local skew 0.479 ns at ss (``make clock-report``), missed against 0.40 ns;
* trunk report, met5 check and outline clean, floorplan check 122 passed
  and 1 skipped (no met5 wires yet in the placed DEF), scan shift through
  all eight chains (9,543 flops, 0 errors), four-state runs of the RTL and
  of the routed netlist PASS.

``make late-sync`` passes 13 of its 15 runs, as on release 2.2: ``resets``
at 50% late and ``short_resets`` at 100% late fail on ``config_load_idle``
(``signoff/pending``, own:late_sync). The electrical check with a 0.20 ns
clock-path limit added to a copy of the functional SDC (layout b) reported 0
pins over at every corner, judged against 0.75 ns, so the ``tool:`` row
stays.

Before and after
----------------

=======================================  ===============  ===============
figure                                   2.2 (signoff-9)  2.3 (signoff-11)
=======================================  ===============  ===============
worst setup slack at ss                  +0.4136 ns       +0.6854 ns
                                         (lane paths)     (handshake leg)
worst setup between clk registers, ss    +0.4136 ns       +0.7491 ns
hold slack, worst corner                 +0.0544 ns       +0.0612 ns
power (estimate)                         187.27 mW        187.44 mW
clock power (estimate)                   28.30 mW         28.34 mW
static IR drop (estimate)                1.34%            1.35%
local skew at ss, own report             0.403 ns         0.479 ns
clock-net slew ss / ff, own check        0.3338 / 0.1589  0.2878 / 0.1220
register clock-pin slew tt               0.1326 ns        0.0990 ns
status and configuration pairs, ss       2.205 / 2.204    2.174 / 2.017
                                         (flow)           (sign-off)
synthesized cells                        31,802           31,574
registers (sign-off's equivalence)       9,576            9,557
wire length                              2,214,644 um     2,191,511 um
spare cells used                         75 and a tie     none
coverage, lines / branches               99.77 / 99.40%   100 / 99.70%
control mutants caught                   19 of 20         18 of 20
DRC, LVS                                 0, clean         0, clean
=======================================  ===============  ===============

Release 2.3 has 19 fewer registers than release 2.2: the aggregates lose
their shift registers (3 and 8 bits each) and their phase count (2 bits),
and gain the decoded byte's mask (8 bits each), while the sequencer gains
``frame_due``.

CI and builds
-------------

``.ci/run`` on a clean clone of commit 17a7811 with an empty HOME ended with
exit status 0 in 695 s. Its synthesized netlist and placed DEF have the same
digests as this record's (fd6d229c..., abc23005...).

``make signoff`` in a clean clone of commit 17a7811, with ``build/`` linked
to an empty folder and an empty HOME, ended with exit status 0 in 1,757 s.
It rebuilt synthesis and every layout stage to the digests of signoff-11's
layout (netlist fd6d229c..., DEF 164757da..., GDS 58d9efd0...), its sign-off
gave SIGNOFF PASS with 29 checks passed (the lock not applicable outside the
workspace), and our checks passed with the figures above (local skew 0.479
ns, handshake legs, clock slew, trunk report, met5, floorplan 122 passed,
scan shift 9,543 flops with 0 errors, four-state runs).

Not run
-------

Silicon; an equivalence proof of the routed netlist outside the sign-off
command; the bench in the four-state simulator; a
review of the changes by an engineer who had no part in them.
