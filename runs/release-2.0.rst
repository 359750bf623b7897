release-2.0: the area derivative, signed off
============================================

Release 2.0 is release 1.2's function in a die of 3012.54 x 1789.76 um
(5,391,724 um2) with 140 groups of spare cells, built by ``make`` from commit
27342a0. This record gives the release runs and the function runs of the
fold. The outline and floorplan trials are in outline-trials and the clock
skew trials in skew-trials.

Function
--------

The fold (commit 1149fe1) applied release 1.2's four patches to ``rtl/``,
``model/``, ``tb/`` and ``tests/fourstate``. A copy of commit 0de9c58 with
the patches applied had the same ``rtl/`` byte for byte. ``signoff run
--only lock,design,bench`` on the folded tree passed 3 of 3 (4000 cycles a
kpixel, latency 33). ``make sim-shear`` on the folded RTL ran the twelve
bench runs at SHEAR 6, 8 and 10, and all 36 passed, the floor runs at SHEAR 6
and 8 included, which had never been run before.

scripts/random_start.sh builds the bench in Verilator with every variable
starting from random values and runs the twelve runs of design.json. On the
folded RTL all twelve failed at 6 ns on the window's bounds_one_hot
assertion (seed 7). With the assertion split into the bounds' value when a
reset ends and their step from clock to clock (commit d4f672c), all twelve
passed at seeds 7 and 3. Copies of the RTL with a reset value that is not
one-hot and with a step that sets a second bit failed on the new assertions
at 212 and 236 ns.

The out_held copy register (commit 3c6bd99) leaves ``out_valid`` to its
port. Synthesis keeps it, and sign-off's rtl check pairs it with its flop.

Sign-off
--------

signoff-7 is ``signoff run signoff/asansol_epi.toml --record`` on the layout
of 27342a0 (29 passed, SIGNOFF PASS, 27 minutes at 8 threads)::

    PASS  drc          3 of 3 items passed, 1439 s
    PASS  goals        6 of 6 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS asansol_epi: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Before it, gap-1 (timing, electrical, clocks, power, IR and layout checks on
the layout with the gap straps) failed hold at ff by 0.014 ns on two scan
inputs, because the ECO's route had moved hold after its repair. The ECO
stage now repairs a second time on the new extraction (commit 34cd6e0).

The goals in force were the die (at most 5,400,000 um2), the bench's
throughput and latency and release 1.1's three goals (setup at least
+0.25 ns, power at most 189 mW and clock power at most 30 mW). signoff-6,
the same run on the layout with the tap trim, had passed too, but our clock
report read 0.661 ns of local skew on it, and the trim was taken out
(skew-trials).

The release run, ``signoff run signoff/asansol_epi.toml --release --out
build/signoff/release`` on the same layout, passed every release bar (30
passed, the record check 17 of 17 against signoff-7, nothing left out, 27
minutes)::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS asansol_epi: 30 passed; not applicable: frozen, rebuilt, levels, faults

Mutants: 30 of 30 drawn over all modules and 19 of 20 in control logic were
caught. The survivor is mutant 106 again, the cost slice's write_pending
without its reset, which ``make prove-slice-reset`` proves equivalent.

Own checks on the layout of 27342a0, the clock checks on signoff-7's
parasitics:

==============================  ==============================================
check                           result
==============================  ==============================================
trunk report                    every trunk segment on met4 or met5 at twice
                                the minimum width, apart from pin access
met5 check                      no signal net on met5
clock-net slew                  0.3338 ns at ss, 0.1588 ns at ff (0.40 ns)
register clock-pin slew, tt     0.1326 ns (0.150 ns)
clock report, ss                clk 3.476 to 3.956 ns, local skew 0.403 ns
outline                         die 3012.54 x 1789.76 um, core 2992.30 x
                                1768.00 um, 59.8% with taps and buffers
floorplan check                 122 passed, 1 skipped (met5 item on the placed
                                DEF)
scan shift                      8 chains, 9,554 flops, 1,754,370 checks,
                                0 errors
four-state runs                 RTL and routed netlist PASS, 0 unknown
                                control outputs
IR estimate                     1.34% vccd1, 1.37% vssd1 on the placed DEF
==============================  ==============================================

Against release 1.2
-------------------

Release 1.2's figures are those of signoff-5 on eco-1. Its counts of hold
buffers and repeaters were read from a rebuild of commit 0de9c58 on this
machine (``make eco-final``), whose final DEF had eco-1's digest
(73fe51f2...). The counts are read from instance names (``hold*``,
``rebuffer*``, ``load_slew*``, ``wire*``).

====================================  ==========================  ==========================
figure                                release 1.2 (signoff-5,     release 2.0 (signoff-7,
                                      eco-1)                      27342a0)
====================================  ==========================  ==========================
die area                              6,643,334 um2               5,391,724 um2
core area                             6,531,662 um2               5,290,386 um2
utilization, cells, taps and macros   48.8%                       59.8%
setup slack at ss                     +0.438 ns                   +0.414 ns
hold slack, worst corner              +0.049 ns                   +0.062 ns
hold buffers                          434                         447
repeaters (repair and slew buffers)   5,280                       4,424
wire length                           2,309,310 um                2,205,642 um
power (estimate)                      188.8 mW                    187.2 mW
clock power (estimate)                29.1 mW                     28.3 mW
cells at synthesis (sign-off count)   31,720                      31,703
cells placed, no fill or taps         44,290                      44,076, 1,540 of them spare
local skew at ss, own report          0.463 ns                    0.403 ns
static IR drop (estimate)             1.17%                       1.34%
DRC, LVS                              0, clean                    0, clean
====================================  ==========================  ==========================

The die is 19% smaller and its utilization rose from 48.8% to 59.8%. The
shorter wires took 104 mm of wire and 856 repeaters out, and power fell by
1.6 mW. Setup lost 0.024 ns and the IR drop rose to 1.34%, both inside
their targets. The local skew fell to 0.403 ns, still 0.003 ns over its
target.

Timing views
------------

Each corner's Liberty view is written in a run of its own. The
clock-to-output of ``out_valid`` at the smallest slew and load:

==========  ===========  ===========  ===========
corner      release 1.1  release 1.2  release 2.0
==========  ===========  ===========  ===========
slow        5.015 ns     5.378 ns     4.934 ns
typical     2.702 ns     2.890 ns     2.659 ns
fast        1.789 ns     1.904 ns     1.751 ns
==========  ===========  ===========  ===========

The latest east output in the slow view is ``out_data[14]`` at 5.356 ns,
inside the 6.26 ns east budget.

Clock-net slew in the sign-off command
--------------------------------------

We tried the ``tool:`` row of ``signoff/pending`` again (probe-slew-2) with
version 1.6d on release 2.0's layout. A copy of the functional SDC with a
0.20 ns clock-path limit added went through the electrical check alone::

    pass slew/func/ss_100C_1v60: 0 pins over; worst _43039_/Y 0.5312 ns (at most 0.75)

Every corner passed with 0 pins over and every item was judged against the
data limit, though our check reads clock-network pins up to 0.334 ns at ss.
The row stays, and ``make check-clock-slew`` stands in for it.

make signoff and the hand-off
-----------------------------

``make signoff`` in a clean clone of commit 7fbbea4, with ``build/`` linked
to an empty folder, took 31 minutes and ended with exit status 0. It
rebuilt synthesis and every layout stage to the same digests as the layout
of signoff-7:

====================  ====================
file                  sha256 (first 16)
====================  ====================
final.def             b1f72cf7025768d8
final.gds             edb9eff4e0368073
synthesized netlist   e38272357f5af97f
====================  ====================

Its sign-off run ended in SIGNOFF PASS with 29 checks passed and the record
17 of 17, and our checks passed with the figures of the table above. ``make
handoff`` then collected 16 files and the manifest into ``build/handoff``.
CI (``.ci/run``, which runs ``make ci``, on a clean clone with an empty HOME)
passed on commit 9be3d04 in 356 seconds.

Release 1.2 from its commit: ``make eco-final`` in a copy of commit 0de9c58 on
this machine rebuilt release 1.1 and the ECO to a final DEF with eco-1's
digest (73fe51f2...). Its sign-off was not run again.

Not run
-------

No equivalence proof outside the sign-off command and CI's proof of the
placed netlist. No gate-level simulation beyond sign-off's gatesim and our
four-state and scan runs. No silicon.
