release-1.2: sign-off of the release commit
===========================================

Release 1.2 is release 1.1's routed layout with the confidence floor added
by the ECO in ``eco/``. We ran ``make signoff`` on commit 70836ba in a
checkout whose build folder was empty, on a machine that had never built
the block, at the pinned 8 threads. It rebuilt release 1.1 from synthesis
to its timing views, ran release 1.1's whole sign-off and our checks of
that layout, and then built release 1.2 from release 1.1's final database
(patched copy, synthesis, cones, ECO stage, repair), ran release 1.2's
whole sign-off and our checks of the ECO's layout. It took 71 minutes and
ended with exit 0.

Both layouts came out equal to the ones that signed off before:

=========================  ====================  ====================
file (sha256)              release 1.1           release 1.2
=========================  ====================  ====================
final DEF                  d1c34100... (cp-15)   73fe51f2... (eco-1)
final GDS                  7093cab8... (cp-15)   0874d77f...
synthesized netlist        4e001a53...           1f1440da... (patched RTL)
=========================  ====================  ====================

Verdicts
--------

``make signoff``, release 1.1 and then release 1.2::

    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS asansol_epi: 30 passed; not applicable: frozen, rebuilt, levels, faults

    PASS  frozen       5 of 5 items passed, 300 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS asansol_epi_eco1: 31 passed; not applicable: rebuilt, levels, faults

Every figure equals that of signoff-4 (release 1.1) and signoff-5 (release
1.2): setup +0.630 and +0.438 ns at ss, hold +0.049 ns at ff in both,
power 188.38 and 188.84 mW, clock power 29.00 and 29.13 mW. The lock check
passed 3 of 3 in both runs. The record check of release 1.2, which had
nothing to compare on signoff-5, passed 17 of 17 against signoff-5's
figures. The frozen check again found 943 cells added, 247 removed (all
listed), 7 resized, none moved and 2,026 nets rerouted.

The patched bench then gained the checks of commit 250ca5b (run record
eco-1, Weaknesses found by probes), which change no layout file. We ran
``signoff run signoff/asansol_epi_eco1.toml --release`` on commit 1d10add,
with the new wording of the ``tool:`` row in ``signoff/pending`` (below), on
the layout that ``make signoff`` had built, with the lock in place, at 8
cores (33 minutes, DRC 33 of them)::

    PASS  bench        16 of 16 items passed, 244 s
    PASS  frozen       5 of 5 items passed, 245 s
    PASS  gatesim      24 of 24 items passed, 613 s
    PASS  mutants      2 of 2 items passed, 768 s
    PASS  drc          3 of 3 items passed, 1968 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS asansol_epi_eco1: 31 passed; not applicable: rebuilt, levels, faults

It passed every release bar with the new bench: the twelve runs on the RTL
and the netlist, mutants 30 of 30 over all logic and 19 of 20 in control
logic (release 1.1's ``write_pending`` again the one survivor), and the
same figures as signoff-5. The RTL runs took 20.8 s together. An earlier
start of the same run, on the bench before 250ca5b, was stopped during its
DRC so that the release run would judge the final bench. CI (``.ci/run``
with an empty HOME on a clean clone of 1d10add) passed in 9 min 44 s.

Our checks
----------

==============================================  =======================  =======================
check (command)                                 release 1.1              release 1.2
==============================================  =======================  =======================
trunk report (``make trunk-report``)            every segment on met4    every segment on met4
                                                or met5 at twice the     or met5 at twice the
                                                minimum width, 1,367     minimum width, 1,367
                                                trunk nets               trunk nets
met5 check (``make check-met5``)                no signal net on met5    no signal net on met5
clock-net slew at ss and ff, sign-off's         0.3150 ns, 0.1323 ns,    0.3150 ns, 0.1323 ns,
parasitics (``make check-clock-slew``)          0 of 17,418 pins over    0 of 17,475 pins over
                                                0.400 ns                 0.400 ns
register clock-pin slew at tt (same)            0.1319 ns, 9,510 pins    0.1319 ns, 9,567 pins
clock report at ss (``make clock-report``)      local skew 0.463 ns,     local skew 0.463 ns,
                                                insertion 3.438 to       insertion 3.466 to
                                                4.132 ns                 4.133 ns
outline (``make measure-outline``)              48.7%, die 3252.20 x     48.8%, die 3252.20 x
                                                2042.72 um               2042.72 um
floorplan and scan (``make check-floorplan``)   105 passed, 1 skipped    106 passed
scan shift (``make scan-shift``)                8 chains, 9,496 flops,   8 chains, 9,553 flops,
                                                0 errors                 0 errors
four-state, RTL and routed netlist              PASS, 0 unknown control  PASS, 0 unknown control
                                                outputs                  outputs
hand-off set (``make handoff``)                 not run                  16 files and the
                                                                         manifest, exit 0
==============================================  =======================  =======================

``make signoff`` ran every check of the release 1.2 column. For release 1.1
it ran the trunk report, the met5 check, the clock slew check, the outline
and the clock report. We ran its floorplan check, scan shift and four-state
runs by hand on the same build right after, and added them to ``make
signoff`` for release 1.1 too. The skipped item of release 1.1's floorplan
check is the met5 wire test, which has nothing to judge on a placed DEF.
The ECO's own clock checks on the flow's parasitics (``make
eco-own-checks``) read 0.3704 ns at ss, at a delay buffer of the trunk,
still under 0.400 ns.

Timing views
------------

Each corner's Liberty view is written in a run of its own with that
corner's library alone. The clock-to-output of ``out_valid`` at the
smallest slew and load reads:

==========  ===========  ===========
corner      release 1.1  release 1.2
==========  ===========  ===========
slow        5.015 ns     5.378 ns
typical     2.702 ns     2.890 ns
fast        1.789 ns     1.904 ns
==========  ===========  ===========

The fast view keeps the fast delays. ``out_valid`` is 0.36 ns later at
slow in release 1.2 because the ECO hangs one gate of the floor logic on
the output register's net, 125 um east of that ``sdfrtp_1``. The east
budget leaves 6.26 ns inside the block, and sign-off's worst output setup
slack is still ``in_ready`` at +2.087 ns (+2.100 ns on release 1.1).

Clock-net slew in the sign-off command
--------------------------------------

We tried the ``tool:`` row of ``signoff/pending`` again (probe-slew) with
version 1.6d on the rebuilt release 1.1 layout. A copy of the functional
SDC with a 0.20 ns clock-path limit added went through the electrical
check alone. The check's effective SDC keeps the line
(``set_max_transition -clock_path 0.200000``), yet it reported 0 pins over
at ss, tt and ff and judged every item against 0.75 ns, while our check
reads clock-network pins up to 0.315 ns on the same parasitics. The row
stays open, and ``make check-clock-slew`` stands in for it.

Open and not checked
--------------------

``own:clock_skew`` stays open at 0.463 ns against the 0.40 ns target of
release 1.1, in both releases. No silicon has been measured. The SHEAR 6
and 8 regressions and the equivalence proof of the routed netlist outside
the sign-off command were not run for this release.
