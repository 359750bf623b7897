release-1.0: sign-off of the release commit
===========================================

Release 1.0 is commit 2b64702. We cloned it into an empty folder, linked an
empty build folder and ran ``make signoff`` at the pinned 8 threads. That
rebuilt every stage from synthesis to the hand-off views, ran the whole
sign-off with the record check, and then ran ``make own-checks``. It took
69 minutes, and the DRC deck took 63 of them in parallel with the rest. After
it, in the same clone, we ran ``signoff run signoff/asansol_epi.toml
--release`` into a folder of its own, and our other checks beside it.

Since route-5, the release commit changed comments, documents, the
testbenches, the floorplan check and one log line of the clock plan, and no
RTL statement, constraint or layout setting. The clean build gave the same
synthesized netlist, layout and timing views. The GDS has route-5's
sha256 (16aaa9cc...), and the pin map and scan tables written from the new
DEF, which carry its digest, equal the committed ones.

Verdicts
--------

``make signoff``::

    SIGNOFF PASS asansol_epi: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

``signoff run signoff/asansol_epi.toml --release``::

    SIGNOFF PASS asansol_epi: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

It took 54 minutes, gave the same figures, and its report marks the run as
a release run with no check left out.

The lock check finds no lock beside a clone. In the project, ``signoff run
--only lock`` passed 2 of 2 on the same limits (signoff-3).

The record check compared the run's figures with ``runs/signoff.csv`` of
signoff-3 and passed 17 of 17. Lines from the report of ``make signoff``::

    setup/func/ss_100C_1v60   0.096078 ns, in_data[5] to u_input.word_data[5]$_DFF_PN0_/D
    hold/func/ff_n40C_1v95    0.054949 ns, u_input.write_enable[3]$_DFF_PN0_/Q
                              to g_linebuf[3].u_linebuf.u_sram.u_macro/web0
    slew/func/ss_100C_1v60    0 pins over; worst hold12018/A 0.7118 ns (at most 0.75)
    clocks slew/func/tt       118.05 ps (at most 150), 0 of 9510 pins over
    port_skew/func/ss/clk     0.26169 ns (at most 0.5), 0 of 339 port registers over
    ir drop/vssd1             1.2442 % (at most 2), 22.4 mV at g_linebuf[2].u_linebuf.u_sram.u_macro
    power total               199.1 mW on the run test=workload, mode func, corner tt_025C_1v80
    coverage lines            99.751 % (at least 90), 801 of 803 covered
    coverage branches         99.032 % (at least 90), 307 of 310 covered
    mutants all               100 % (at least 85), 30 of 30 caught
    mutants control           95 % (at least 70), 19 of 20 caught
    equiv registers           9510 of 9510 registers' next states proved equal
    lvs top/asansol_epi       compared 389046 instances, 47654 nets and 157 ports
    drc deck                  ran 236 KLayout rules, 0 markers
    routing                   0 of 47557 signal nets open, 0 violations, 0 shorts

The power and the timing of paths through the SRAMs are estimates, because
the SRAM has a typical view only, derated by the grade, and the sign-off
command says so in its notes. The control-draw survivor is mutant 106 (the
cost slice's ``write_pending`` without reset), which the formal proof of
``make prove-slice-reset`` shows equivalent. The sign-off command still
counts it as a survivor.

Our checks
----------

All ran in the release clone on the release build. The clock checks read
the parasitics of the ``make signoff`` run.

==============================================  ===========================================
check (command)                                 result
==============================================  ===========================================
trunk report (``make trunk-report``)            every trunk segment on met4 or met5 at
                                                twice the minimum width, 515 trunk nets
met5 check (``make check-met5``)                no signal net on met5
clock-net slew (``make check-clock-slew``)      ss 0.3005 ns, ff 0.1399 ns, 0 of 15,565 pins
                                                over 0.400 ns
register clock-pin slew at tt (same)            0.1180 ns, 0 of 9,510 pins over 0.150 ns
clock report (``make clock-report``)            ss: clk insertion 4.769 to 6.109 ns, local
                                                skew 0.538 ns; reg_clk 1.290 to 1.339 ns
outline (``make measure-outline``)              utilization 49.1%, die 3252.20 x 2042.72 um
floorplan and scan (``make check-floorplan``)   105 passed, 0 failed, 1 skipped
four-state, RTL and routed netlist              0 unknown control outputs, 0 failed sanity
(``make fourstate fourstate-netlist``)          checks, PASS in both
scan shift (``make scan-shift``)                8 chains, 9,496 flops, 0 errors
hand-off set (``make handoff``)                 16 files and the manifest, exit 0
CI (``.ci/run`` with an empty HOME)             exit 0 in 12 min 17 s
==============================================  ===========================================

The skipped item of the floorplan check is the met5 wire test, which has
nothing to judge on a placed DEF. The routed layout is judged by the met5
check.

The Liberty views are written in one run for each corner, with that
corner's library alone, and equal those of route-5. Their clock-to-output for ``out_valid`` at the
smallest load reads 6.27 ns slow, 3.39 ns typical and 2.25 ns fast, so the
fast view does not carry the slow corner's delays.

Open and not checked
--------------------

One item stays open in ``signoff/pending``. Its key is one of the
project's, which the sign-off command does not judge, so it did not stop
the release run. The sign-off electrical check
holds clock pins to the 0.75 ns data limit and not to the SDC's 0.40 ns
clock-path limit. We ran ``--only electrical -v`` again on route-5 with
version 1.6d, and every slew item was still judged against 0.75 ns. Our
clock-slew check stands in and passes (0.3005 ns at ss, 0.1399 ns at ff,
above).

The read of every file against the style and tools paragraphs of the
requirements, done for this release, changed comments and documents. Each
file whose comments changed was compared with its previous version with
comments and blank space stripped, and the two were equal. The read and the checks that followed found these
weaknesses, which stay listed:

* At an odd SHEAR of 5 or 9, the RTL primes a window from one head word
  more than the plan's rule of words 0 to (SHEAR + 2) / 4. The two agree at
  SHEAR 6, 8 and 10, and only 10 is built. Odd values were not simulated.
* The plan's rule for a zero fit divisor can't be reached, because the
  lowest slope wins a tie, so that branch of the RTL is not exercised.
* The four-state run fails on unknown control outputs and on its sanity
  checks, but only counts unknown data outputs (0 in this run).
* The bench reaches a discarded set at a frame start only in two directed
  cases of ``+test=order``. The random runs do not reach it.
* The floorplan check's met5 wire test had passed on the placed DEF with no
  wires to judge. It now reports the item as skipped there, and it fails on
  a routed DEF with one signal segment moved to met5.

We also confirmed that the trunk price of the clock stage's tap balance
reaches the placement estimate. On the clock-tree database, a 615 um trunk
net read 0.126 pF of wire at the kit's met4 and met5 values and 0.183 pF
after the stage's ``set_layer_rc``.

Not run for this release: the equivalence proof of the routed netlist
outside the sign-off command (its equiv check passed on the routed
netlist), the SHEAR 6 and 8 regressions of ``scripts/regress_shear.sh``
(the bench passed at both on the release's RTL in a separate build), and
any silicon measurement.
