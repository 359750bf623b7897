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
