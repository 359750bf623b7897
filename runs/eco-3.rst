eco-3: the status sender's wait in spare cells
==============================================

eco-3 is the ECO stage of release 2.2 (``eco/status_wait_connect.tcl``) on
release 2.1's routed database, which make now builds under
``build/eco2/hit`` with signoff-8's DEF (15447620...). The patch adds a 4-bit
counter and a wait bit in clk, loaded synchronously from the core reset, and
a hold on the status acknowledge synchronizer's output. Each trial below ran
the stage to its first stop; the last ran through the route and final
stages.

Trial a: a chain along the north edge
-------------------------------------

The first stage put the wait bit and the hold in the free group nearest the
synchronizer (spare_16_18, 45 um) and each lower bit in the free group
nearest the bit above, which ran the chain east along the north edge:
spare_18_18, spare_20_18, spare_22_18 and spare_24_18, hops of 260, 187, 191
and 191 um. It stopped on bit 0::

    reset of u_regs.status_request: reset_tree_0_0_315_net, driver at 2294.1 1263.3 um
    leaf clk_trunk11107_macro0_net (sky130_fd_sc_hd__clkbuf_8) passed over: 0.0093 pF
      routed, 0.0518 pF with a 189.9 um spur, limit 0.050
    leaf clk_trunk11116_leaf0_net (sky130_fd_sc_hd__clkbuf_8) passed over: 0.0315 pF
      routed, 0.1333 pF with a 465.7 um spur, limit 0.050
    Error: no leaf of clk near spare_24_18 can take another flop

The rows above the north macros hold only spare groups and the register
file, so no clk leaf comes within 190 um of those groups and the nearest
core reset driver is 500 um away. A survey of every group with a free flop
(clk leaf with room, nearest reset driver) showed the groups with both
within 100 um lie in the core rows below the macros and in spare_16_18 by
the synchronizer.

Fix: a counter flop needs an ungated clk leaf with room within 100 um of its
clock pin (``counter_spur_um``), the wait bit takes the nearest group that
has one, and the four bits take the free groups within 900 um whose chain
into it is shortest, found by trying every ordered choice.

Trial b: a leaf with wire on met4
---------------------------------

The chain came out as spare_12_12, spare_13_13, spare_14_12 and spare_16_12
into spare_16_18, and the stage stopped on spare_12_12, whose only leaf with
room (clk_trunk01101_leaf0_net, 24 um) has wire on met4, which the change
may not touch. The survey had counted it. Fix: leaves with wire on the held
layers are left out before the chain is chosen.

Trial c: tie nets of shared groups
----------------------------------

The chain became spare_11_13, spare_13_13, spare_14_12 and spare_16_12 (hops
189, 213 and 193 um, 637 um from bit 3 to the wait bit), and the stage
stopped at its last check, that no net release 2.1 routed is changed::

    Error: changed net spare_16_18_tie_lo was routed by release 2.1

spare_16_18 and spare_14_16 (whose inverter pair repeats the carry into the
wait bit) serve both changes, and a spare input that the change drives
leaves its group's tie net, so that net is routed again. Fix: tie nets of
groups that both changes use may change and are listed; every other net of
release 2.1 stops the stage.

Trial d: escaped names
----------------------

The route stage routed the 47 nets with no violation, and the splice that
puts them back into the joined DEF stopped on
``u_regs.wait_count\[0\]``: the database's names carry their escapes and the
splice escaped them again. Release 2.1 had no bracketed net among its
changes. Fix in ``eco/splice_def.py``; release 2.1 splices to the same DEF.

Trial e: the tie cell's high output
-----------------------------------

The final stage finished (DRC 0, antennas 0), and the floorplan check,
given the 73 used spares, failed on one output::

    FAIL spares.outputs: 1 spare outputs with a load spare_16_18_tie/HI

The hold's A0 takes the tie cell's high output. Fix: the stage lists the
tie cell among the used spares (74), and the check passes (124 passed).

Trial f: leaves on taps
-----------------------

The whole sign-off of that layout passed, but our clock report on its
parasitics measured a local skew of 0.645 ns at ss, over the 0.403 ns of
releases 2.0 and 2.1::

    launch after capture    0.6454 ns  u_core_reset.stage2$_DFF_P_/CLK to spare_16_12_flop/CLK
    spare_16_12_flop/CLK    3.1034 (late)    spare_14_12_flop/CLK    3.2493 (late)

Bits 2 and 3 had joined ``clk_trunk01106_tap0_net`` and
``clk_trunk11010_tap0_net``, taps of the clock plan that feed clock gates,
whose registers see the clock a gate's delay later. A flop on the tap sees
it about 0.5 ns before its neighbours, and the core reset synchronizer,
whose path goes to the counter's D pins, becomes the worst pair. Fix: a
counter flop joins only a leaf whose loads are all flops. spare_14_12 then
had no such leaf with room, so bit 2 moved to spare_18_12 and the carry from
bit 1 runs through the buffers of spare_14_12 and spare_16_12. On the flow's
parasitics the spare flops then see the clock at 3.80 to 4.22 ns, inside the
3.77 to 4.37 ns of all sinks, and the worst pair no longer involves them.

Result
------

Groups, leaves (routed load before, from the final stage's report after) and
reset taps:

=========  ===========  ===============================  ==========  ==========  =========  ============
bit        group        leaf                             before      after       limit      reset tap
=========  ===========  ===============================  ==========  ==========  =========  ============
0          spare_11_13  clk_trunk01017_leaf1, clkbuf_8   33.9 fF     45.6 fF     50 fF      ..._0_0_148
1          spare_13_13  clk_trunk01111_leaf1, clkbuf_4   15.1 fF     18.8 fF     28 fF      ..._0_0_257
2          spare_18_12  clk_trunk11015_leaf2, clkbuf_8   38.6 fF     44.5 fF     50 fF      ..._0_0_301
3          spare_16_12  clk_trunk11014_leaf0, clkbuf_16  52.6 fF     63.1 fF     83 fF      ..._0_0_255
wait       spare_16_18  clk_trunk11017_leaf1, clkbuf_4   22.5 fF     25.9 fF     28 fF      ..._0_0_278
=========  ===========  ===============================  ==========  ==========  =========  ============

30 spare cells in 8 groups and the high output of one tie cell, 50 changed
nets, two of them release 2.1's tie nets. The longest new nets and their
worst pin slew at ss, from the final stage's changed-net report:

======================  ===========  =========
net                     length (um)  slew (ns)
======================  ===========  =========
eco_wait_carry_4        303.3        0.409
eco_wait_carry_2_1      208.8        0.404
eco_wait_carry_1_1      205.4        0.393
eco_wait_carry_2_2      208.1        0.367
eco_wait_carry_4_2      267.3        0.363
eco_wait_carry_2        229.3        0.352
eco_wait_carry_3        209.5        0.349
======================  ===========  =========

Every other changed net is under 0.32 ns. In the flow's timing the worst
path through the held acknowledge has +2.66 ns of setup at ss and +0.38 ns
of hold, and the counter's own paths at least +4.6 ns and +0.30 ns.

The whole sign-off of this layout is signoff-9 (SIGNOFF PASS, 30 checks, run
record release-2.2). The masks against release 2.0 and against release 2.1
differ in mcon, met1, via, met2, via2 and met3 only (``make eco-mask-diff``,
17 passed each), and our clock report gives a local skew of 0.403 ns at ss,
as before the change.
