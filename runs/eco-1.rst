eco-1: the confidence floor on release 1.1's routed database
=============================================================

Release 1.2 adds the confidence floor of the *Asansol-EPI interface*,
Release 1.2, as a functional ECO on the routed database of release 1.1 (DEF
sha256 d1c34100...). The patches in ``eco/`` apply to a copy of the RTL,
model and benches, synthesis runs on the copy with release 1.1's script and
margin, ``eco/cones.py`` takes from that netlist the fan-in cones of the 57
new flops and of the 26 registers whose function changes, and two layout
stages put them into the database (``make eco-final``, 8 threads, about four
minutes). The method is described in the *Asansol-EPI design plan*, Release
1.2: confidence floor.

Trials
------

Each trial ran the two stages from release 1.1's final database. Slack is
the flow's, on its own extraction, at the slow corner.

=====  ==========================================  ==============  ============================
trial  change                                      setup after     what failed
                                                   repair
=====  ==========================================  ==============  ============================
a      compare on the result's confidence bits,     +0.08 ns        493 slew misses before
       two repair rounds at 0.05 ns                                 repair, 0.46 ns on one
                                                                    clock leaf with 8 new flops
b      ``out_ready`` only loads the register,      -0.37 ns        reg_clk leaves at 0.70 to
       three rounds at 0.30 ns, two new flops                       0.80 ns: the new flops sat
       a leaf at most                                               500 um from their leaves
c      compare on the signs of the last step's     +0.24 ns        reg_clk leaves at 0.63 ns
       trial subtractions, nearest leaf by sink
d      start places from drivers, loads and        not reached     no reg_clk leaf had room
       sibling registers, leaves by load                            for the first new flop
e      the nearest leaf buffer takes the next      +0.52 ns        frozen: 59 cells of release
       size in place where no leaf has room                         1.1 moved by a site or two
f      cells of release 1.1 locked and held        +0.15 ns        none
       through the repairs (kept)                  (+0.20 final)
=====  ==========================================  ==============  ============================

In trial a the constraints were read before the new flops existed, so the
crossing exceptions, which collect the registers of each clock when they
are read, left the new bus flops timed as plain paths (-1.49 ns setup and
-0.85 ns hold across the clocks). The repair stage now reads the constraints
in a session of its own, after the ECO.

The path that set the slack in trials a to c runs from the divisor flops
through a copy of the last division step (eight full adders at 0.8 to
0.9 ns each at ss) to ``out_data``. Trial a compared the result's eight
confidence bits with the floor after the division, which put a compare, a
16-bit zeroing and the ``out_ready`` load behind the adders. Trial c compares
the registered quotient bits early and lets only the three signs of the last
step pass a mux and one gate, which took the repaired slack from -0.37 to
+0.24 ns. Trial f ends lower than trial e because the repair can no longer
move cells of release 1.1 out of its way.

In trial e the repairs legalised their buffers by moving 59 neighbouring
cells of release 1.1 (for example ``_26004_``, was 2917.78 1256.64, is
2918.24 1256.64). Trial f locks those cells before the repairs as well as
around the ECO's own legalisation, and the frozen check then counted no
moved cell.

Result
------

Trial f is the ECO of release 1.2 (final DEF sha256 73fe51f2...). Its stages
reported::

    ECO: 706 cells added, 26 register inputs moved to new cones
    ECO: 247 cells of the old cones removed
    ECO: new cells placed, 9.8 um from their start places on average
    ECO: leaf buffer reg_clk_trunk5_leaf1 from sky130_fd_sc_hd__clkbuf_8 to sky130_fd_sc_hd__clkbuf_16
    ECO repair, round 1: setup -2.863 ns, hold 0.054 ns, 771 slew misses
    ECO repair, round 3: setup 0.141 ns, hold 0.054 ns, 4 slew misses
    Trunk repair, round 1: 0 trunk nets with faults

Seven leaf buffers took the next size in place (one of reg_clk, six of
clk). The 771 slew misses before repair are the new cells as synthesis sized
them, without wires. The repair resized and moved no cell of release 1.1,
and worked by buffers and by the sizes of new cells.

The frozen check of sign-off on this layout::

    PASS  frozen       5 of 5 items passed
            note: placement: frozen.except allows 247 changes

=================  =====
figure             value
=================  =====
cells_added        943
cells_removed      247
cells_resized      7
cells_moved        0
nets_rerouted      2026
=================  =====

The cells added count the 706 cells of the ECO stage and the buffers of the
repair. The cells removed are the gates of the old cones of ``out_data`` and
``reg_rdata`` that were left without loads, listed under ``[frozen]
except``, and ``make eco-check-except`` holds that list to the ECO stage's
own list.

Sign-off (signoff-5)
--------------------

``signoff run signoff/asansol_epi_eco1.toml --record`` on the layout of trial
f, with the patches of commit 0e50af0 (all cores, about 75 minutes, DRC most
of it)::

    PASS  frozen       5 of 5 items passed, 632 s
    PASS  equiv        6 of 6 items passed, 272 s
    PASS  rtl          6 of 6 items passed, 739 s
    PASS  mutants      2 of 2 items passed, 699 s
    PASS  lvs          10 of 10 items passed, 2256 s
    setup/func/ss_100C_1v60 | 0.43777 ns (at least 0), u_select.confidence_divisor[2]$_DFF_P_/Q to u_select.out_data[0]$_DFFE_PN0P_/D
    clock_power_mw | 29.133 (at most 30)
    power_mw | 188.84 (at most 189)
    setup_slack_ns | 0.43777 (at least 0.25)
    SIGNOFF PASS asansol_epi_eco1: 30 passed; not applicable: rebuilt, levels, faults, record

The bench ran its 12 runs (the eight of release 1.1 and ``floor_zero``,
``floor_frames``, ``floor_values``, ``floor_resets``) on the patched RTL and
the gate-level netlist, with 4000 cycles a kpixel and a row latency of 33
cycles. Mutants drawn in the patched RTL were caught 100% overall and 95% in
control logic. The one survivor is release 1.1's ``write_pending`` of the
cost slice, argued equivalent in the run record mutants.

Against release 1.1
-------------------

=============================  ===================  ===================
figure                         release 1.1          release 1.2
                               (signoff-4)          (signoff-5)
=============================  ===================  ===================
setup slack at ss              +0.630 ns            +0.438 ns
hold slack, worst corner       +0.049 ns            +0.049 ns
hold buffers                   434                  434
power (estimate)               188.4 mW             188.8 mW
clock power (estimate)         29.0 mW              29.1 mW
cells (sign-off count)         31,923               31,720
placed cells                   43,594               44,290
utilization                    48.7%                48.8%
registers                      9,510                9,567
local skew at ss, own report   0.463 ns             0.463 ns
spread of clk arrivals         0.634 ns             0.609 ns
port skew at ss                0.249 ns             0.209 ns
clock-pin slew at tt           131.9 ps             131.9 ps
static IR drop (estimate)      1.17%                1.17%
DRC, LVS                       0, clean             0, clean
=============================  ===================  ===================

The setup path of release 1.2 is the new one, from the divisor flops through
the copied last division step and the compare to ``out_data[0]``. The
synthesized cell count fell because synthesis of the patched RTL took
different choices elsewhere. The layout keeps release 1.1's cells and adds
the cones. Our clock report on signoff-5's parasitics (``make
eco-clock-checks``) gave local skew 0.463 ns at ss over 26,839 register
pairs, clock-net slew 0.315 ns at ss and 0.132 ns at ff, and register
clock-pin slew 0.1319 ns at tt.

Our checks on this layout
-------------------------

``make eco-own-checks eco-check-floorplan eco-scan-shift eco-fourstate`` on
the layout of trial f:

* trunk report: every trunk segment on met4 or met5 at twice the minimum
  width, 1,367 trunk nets,
* met5 check: no signal net on met5,
* outline: die 3252.20 x 2042.72 um, core 3231.96 x 2020.96 um,
* floorplan check: 106 passed, 0 failed, 0 skipped,
* scan shift: 8 chains, 9,553 flops, 0 errors on every chain,
* four-state runs of the patched RTL and of the routed netlist: no unknown
  control output after reset, and the ID sanity check at version 2.

``make eco-handoff`` wrote the 16 files and the manifest of release 1.2 to
``build/eco1/handoff``.

What was not run
----------------

``make signoff`` from an empty build folder, which rebuilds release 1.1 and
then release 1.2, and the ``--release`` run of the ECO's configuration came
later and are in the run record release-1.2. The bench runs were not
repeated at SHEAR 6 and 8.

Weaknesses found by probes
--------------------------

Mutant draws outside sign-off, of the ECO's configuration with the mutant
check alone at seeds 1 to 6 (probe draws mut-1 to mut-6), left survivors in
release 1.1's logic and in the floor's. Six of them change behavior that the
interface states, and the floor runs of the patched bench (commit 250ca5b)
now catch them:

==========  ==========================================  ================  ==============================
draw / #    mutant                                      caught by         what the run sees
==========  ==========================================  ================  ==============================
2 / 93      status copy of the floor loads every cycle  ``floor_frames``  an APPLIED_TUNING read that is
                                                                          no applied configuration
2 / 100     pending COST_SHIFT taken every cycle        ``floor_frames``  a row with two configurations
2 / 103     slot flush bit stuck at 1                   ``floor_values``  the run hangs (watchdog)
1 / 16      head flag of window 2 inverted in priming   ``floor_zero``    a late set 56 cycles after
                                                                          its last word (bound 36)
3 / 100     COMMAND's RESTART bit without reset         ``floor_resets``  rows split over two frames
5 / 100     configuration in-flight flag cleared        ``floor_resets``  CONFIG_BUSY reads 0 in a core
            every cycle                                                   reset that holds a write back
==========  ==========================================  ================  ==============================

The control scores of those draws went from 85% to 100% (seed 2), 95% to
100% (seed 3) and 85% to 90% (seed 5), and the score over all logic of seed 1
from 93.3% to 96.7%. Sign-off's own draw keeps 100% and 95%, with
release 1.1's ``write_pending`` of the cost slice as its one survivor.

The other survivors change nothing that the interface states, and stay
listed:

* copies that are only fresher or one cycle older: the status acknowledge
  inverted and its synchronizer's second stage without reset, the status
  copies of ORDER_ERROR, FRAME_ROWS, ROWS_DONE and SETS_DROPPED, the
  configuration bus loads (the core takes the bus within 3 clk cycles, before
  the next reg_clk edge), the reset of the configuration acknowledge
  synchronizer and the core side's request synchronizer,
* registers without reset whose stage before is reset and whose stage after
  is still held in reset on the first edge, with a frame start after every
  core reset: aggregate 3's ``read_capture``, lane 3's ``slot_transit.valid``,
  ``slot_partial`` of lanes 2 and 0, aggregate 1's ``write_pending``,
* tap clamps of two windows for slopes 2 and 8, where the quarter-pixel
  fraction is 0 at SHEAR 10 and the tap has no weight,
* the FIFO write bit inverted at its register, which the hold path undoes
  between the writes of the four-cycle slot,
* aggregate 3's history gate clocked on the other edge, which only moves a
  value half a cycle earlier than any reader samples it,
* bit 14 of ROWS_DONE, which 16,384 rows (about 33.5 million cycles) would
  reach.

A stuck take of FRAME_ROWS would not be caught, because the sweep keeps
FRAME_ROWS at 1. None was drawn. ``block_last`` and ``whole_done`` of the
select did not come up in these draws and were not looked at again.

With a random start state (``+verilator+rand+reset+2``, seed 7), every bench
run stops at 6 ns on the RTL assertion ``bounds_one_hot`` of the window,
before the reset has reached the window's registers. Its disable condition
reads the core reset after its synchronizer, whose two stages hold random
values until the reset has passed through them. Sign-off's bench starts from a known state and is unaffected, and the
RTL is frozen, so this stays a listed weakness.

The twelve runs simulate 875,244 cycles with the new checks (807,381
before), and took 16.7 s of run time in one bench check (15.3 s before, on
the same loaded machine, 63.8 and 55.8 s with the build). The exact ID value
is checked at SHEAR 10 only.
