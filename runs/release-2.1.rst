release-2.1: sign-off of the change in metal
============================================

Release 2.1 is release 2.0's layout (DEF b1f72cf7...) with FLOOR_HIT and ID
version 3 made in 45 spare cells and routes on met1 to met3 (run record
eco-2). signoff-8 is the whole sign-off of ``signoff/asansol_epi_eco2.toml``
with ``--record``, on the layout built from commit 4c2e1ca (DEF 15447620...,
GDS 16891986...).

signoff-8
---------

::

    SIGNOFF FAIL asansol_epi_eco2 (not signed off): 26 passed; failed: coverage;
      open: bench, mutants, gatesim; not applicable: rebuilt, levels, faults, record
    OPEN  bench        15 of 16 items passed
            fail run/test=floor_resets: BENCH FAIL
    PASS  frozen       8 of 8 items passed (base_layers, pins, pin_order, outline,
                       layer/met4, layer/via3, layer/met5, layer/via4: 0 changes)
    PASS  equiv        9571 of 9571 registers' next states proved equal
    PASS  crossings    59 crossings under qualified/*status_bus_*, 0 unlisted
    PASS  goals        cells_added, cells_removed, cells_moved, cells_resized 0;
                       die 5.3917e+06, power 187.21, clock power 28.287, setup 0.4136

Every check but those four passed, DRC (236 KLayout rules) and LVS among them.
``floor_resets`` fails on the short core resets of its new sweep: after a
core reset of one to three clk cycles that ends at one point of the status
handshake, the register side takes every later bus less than two reg_clk
cycles after its load, and hits are reported 63.6 ns after their edge::

    ERROR floor_resets cycle 242955: floor_core_sweep: group 1 trial 17, the hit
      at 2944160 ns after a core reset of 12120 ps, entered 18 clk cycles after
      the earlier hit, is reported 63600 ps after it, outside 132120 to 360000 ps

The same sweep on release 2.0's RTL shows the fault on ORDER_ERROR, so it is
release 2.0's status sender, which a change in metal cannot mend. The run
stays in as a listed miss, the interface makes 160 ns the shortest core reset,
and coverage, mutants and gatesim, which need every run to pass, stand in
``signoff/pending`` with it (*Asansol-EPI design review*, B-6). On the bench
before its reset sweeps (run eco2-bench, same RTL) mutants caught 30 of 30
and 19 of 20.

The coverage check failed in signoff-8 before its pending row was written;
the row is in ``signoff/pending`` since commit eb2c87d.

Worst paths
-----------

Worst setup and hold path of each mode at ss and ff, release 2.0 from the
sign-off report of signoff-7's layout and release 2.1 from signoff-8 (slack in
ns; register names without the synthesis suffix):

=====================  =======  ===========================================  =======  =================================
mode, check, corner    2.0      path in release 2.0                          2.1      path in release 2.1
=====================  =======  ===========================================  =======  =================================
func setup ss          +0.4136  g_lane[3].u_lane.fraction_transit[5][0] to   +0.4136  same path
                                g_lane[3].u_lane.gradient[5][10]
func hold ss           +0.3087  g_aggregate[2]...past[0][1] to               +0.3087  same path
                                g_aggregate[2]...u_macro/din0[17]
func setup ff          +2.8628  in_view[2] to u_input.word_view[2]           +2.8627  same path
func hold ff           +0.0621  u_select.fifo_word[13][15] to                +0.0544  same path
                                u_select.fifo_word[11][15]/SCD
shift setup ss         +9.7296  u_regs.config_bus_confidence_floor[0] to     +4.9567  rst_n to spare_24_8_flop/D
                                u_regs.pending_confidence_floor[0]
shift hold ss          +0.3087  as func hold ss                              +0.3087  same path
shift setup ff         +11.459  as shift setup ss                            +9.6864  rst_n to spare_24_8_flop/D
shift hold ff          +0.0621  as func hold ff                              +0.0544  same path
=====================  =======  ===========================================  =======  =================================

The hold path at ff lost 7.7 ps: its capture flop hangs on the clock leaf
that took ``floor_hit``'s flop. In shift, ``scan_mode`` takes ``rst_n`` past
its synchronizer, and the hit bit's synchronous clear then times from the
port (40% of the 40 ns shift period as input delay).

make signoff from an empty build
--------------------------------

``make signoff`` in a clean clone of 4c2e1ca with an empty build folder and an
empty HOME (62 min, exit 0) rebuilt release 2.0 to DEF b1f72cf7... and GDS
edb9eff4... (signoff-7's) with ``SIGNOFF PASS asansol_epi: 29 passed``, then
release 2.1 to DEF 15447620... and GDS 16891986... (signoff-8's) with::

    SIGNOFF OPEN asansol_epi_eco2 (not signed off): 26 passed; open: bench,
      coverage, mutants, gatesim; not applicable: lock, rebuilt, levels, faults

and every own check of both layouts passed, among them the scan shift through
the changed layout (8 chains, 9,554 flops, 0 errors), the floorplan check with
the used spares (124 passed) and the mask comparison (17 passed).

Own checks
----------

On signoff-8's parasitics and the layout of 4c2e1ca: clock-net slew 0.3338 ns
at ss and 0.1590 ns at ff (limit 0.40), register clock pins 0.1326 ns at tt
(limit 0.150), local skew of clk at ss 0.403 ns (release 2.0's 0.403 ns, so
``make eco-clock-checks`` passes; seen failing with a ceiling of 0.30 ns),
mask comparison 17 passed (mcon, met1, via, met2, via2 and met3 differ), four-state
runs of the patched RTL and the routed netlist PASS. On the flow's layout of
the same digest: trunk report clean, met5 check clean, floorplan check 124
passed; the scan shift is that of the clean-clone run above.

Not run: a sign-off with ``--release``, which the open items bar, and an
equivalence proof of the routed netlist outside sign-off: the equivalence
tool ended INCONCLUSIVE (exit 2), since 1,081 registers of the routed netlist,
the clock plan's gate copies among them, have no partner in its reference.
