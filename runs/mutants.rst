mutants: the two survivors of the mutation check
================================================

The mutation check of the sign-off draws 30 mutants over all modules and 20
more in control logic, and runs the eight testbench runs of design.json on
each. Two mutants of the control draw had survived the testbench:

* 100, ``engine_idle`` in ``epi_sequencer`` without its ``!valid_next`` term,
  which only lets a row start one slot earlier under back-pressure;
* 106, ``write_pending`` of cost slice 2 (``g_aggregate[2]``) without reset,
  which shows no difference at the ports.

Mutant 100 is now caught. The plan did not say when a window that has lost
its stream may start priming, and the earlier start broke no rule. The plan
now states the rule that the RTL follows and the row start that comes from
it, and the testbench checks that row start. Mutant 106 is now proved
equivalent at the outputs of its aggregate by a proof of ours. The sign-off
check still counts 106 as a survivor, because the proof inside that check
cuts the slice macro out and sees the extra write at the macro pins. The
sign-off run ``mutants-check`` (bench and mutants only) reports::

    PASS  bench        12 of 12 items passed, 68 s
    PASS  mutants      2 of 2 items passed, 446 s
    all: 100 % (at least 85), 30 of 30 caught (1 others proved equivalent, 1 set aside)
    control: 95 % (at least 70), 19 of 20 caught (1 others proved equivalent)
    100,control,caught,"test=stalls,seed=1", ... u_sequencer.engine_idle
    note: survivor 106 (control): rtl/epi_aggregate.sv:242: g_aggregate[2].u_aggregate.write_pending is never reset

=========================  =======================  ====================================
mutant                     before                   now
=========================  =======================  ====================================
100 (engine_idle)          survives, no rule        caught by the row-start check
                           broken                   (``test=stalls,seed=1``)
106 (write_pending)        survives, argued         survives in the sign-off count,
                           equivalent, not proved   proved equivalent by
                                                    ``prove-slice-reset``
control draw               18 of 20                 19 of 20
all draw                   30 of 30                 30 of 30
=========================  =======================  ====================================

Mutant 106, write_pending without reset
---------------------------------------

``write_pending`` is the write strobe of the slice's port 0. Without reset it
keeps a write that falls due on the edge where the core reset arrives (or
comes up as 1 at power-up), so the mutant's slice writes word 0 once more
while in reset. Word 0 is read only by column 511, and after a reset the
sequencer always issues column 0 first, which writes word 0 again long before
that. We had argued this and seen it in simulation, and now prove it in two
parts (``tests/formal``, run by ``make -f tests/formal/formal.mk
prove-slice-reset``):

* ``slice_reset_reads`` holds the real sequencer, a lane's slot pipeline and
  slice 2's aggregate, with all inputs of the sequencer free and the core
  reset free. Beside them runs the mutant's ``write_pending`` on the same D
  input, and a tracker keeps the one address whose word the two slices may
  hold differently. The proof shows that the slice never reads that address
  while the words may differ, that the odd write does not take the place of
  a read, and that no second address ever differs.
* ``slice_reset_lockstep`` holds the real and the mutated aggregate on free
  slots and costs, with the same power-up state apart from ``write_pending``,
  and assumes equal read data after each read, which the first part shows.
  The proof shows that every register but ``write_pending`` and all four
  outputs stay equal.

Both are unbounded proofs by k-induction (depth 24 and 8, with the clock
gates modelled in the second), each passing base case and induction step, in
about 30 s together. Together they give equal outputs of the aggregate in
every cycle from any power-up state with the core reset held at the start, and
the rest of the block sees slice 2 only through those outputs. Each proof
fails as it must on a copy that also loses the reset of ``write_address``.
The first fails at a read of the changed word 12 steps in, the second at the
comparison of the registers on its first step. We first tried a single miter
of both aggregates with a memory model, but PDR ran for an hour without an
answer and we dropped it.

The proofs hold ``scan_en`` at 0 and let the core reset change only on a
rising clock edge, as the reset synchronizer makes it. The slice macro is
taken as a memory whose words start equal in both copies. The first proof
runs on ``clk`` alone, which is exact because its model keeps no flop behind
a clock gate. The script asserts that (no latch, and every flop clocked by
``clk``), and the same assertion fails on the model of the second proof,
whose slice flops sit behind the gates.

Mutant 100, engine_idle without the slot term
---------------------------------------------

``engine_idle`` is registered from ``!row_active_next & !valid_next``.
Without the second term it rises at the start of the slot of the previous
row's column 511 instead of one slot later, so a window that has lost its
stream starts priming during that slot. The rule now in the plan (Pipeline
and latency, Row start after priming) is that priming starts only from phase
0 of the next slot, because the selects of column 511 still read the window
in all four phases, and that a row then issues column 0 exactly 6, 7 or 8
slots after column 511 (SHEAR 6 to 7, 8 to 9, 10), since view 8 always
primes in that case.

The testbench checks each held row whose previous row's last result left
with ``out_ready`` high for 40 cycles: its first result must leave 4 cycles
after that last result (back to back) or 4 N cycles (after priming). A
directed case in the stalls run sends the next set's views 0 to 7 early,
drops ``out_ready`` for 300 cycles after output word 487 and 489 of the
running row, and sends view 8 during the stall, so that a held row waits for
priming. The bench fails if no such row was seen. With the unchanged RTL both
rows start 32 cycles after the last result at SHEAR = 10 (59 cycles after
their set's last word), 24 at SHEAR = 6 and 28 at SHEAR = 8. On a private copy
with mutant 100 they start after 28 cycles and the stalls run fails::

    ERROR stalls cycle 104437: row 41: first result 28 cycles after the last result of the row before, expected 4, or 32 after priming

Commands
--------

====================================================================  ==========================================
run                                                                   result
====================================================================  ==========================================
``make -f tests/formal/formal.mk prove-slice-reset``                  both proofs pass, 2 s and 26 s
same, with the ``write_address`` copy                                 both fail (base case, steps 12 and 1)
``make sim`` (eight runs, Verilator)                                  all pass, 17 s
eight runs in four states in the simulator (make target in tools/)    all pass
eight runs at SHEAR 6 and 8 (copies of the top)                       all pass
``make sim`` on a copy with mutant 100, stalls run                    fails, two rows at 28 cycles
sign-off, bench and mutants (below)                                   bench pass (simulation 30.6 s), mutants
                                                                      pass: 30 of 30, control 19 of 20
====================================================================  ==========================================

The sign-off run was::

    signoff run signoff/asansol_epi.toml --only bench,mutants -j 4 --out build/signoff/mutants-check

The copies with mutations lived in a scratch folder outside the repository.

Open points
-----------

* Mutant 106 stays a survivor in the sign-off count. The control draw is at
  19 of 20, above its bar of 14.
* The row-start check looks at held rows only, and the directed case depends
  on when view 8's window needs the next row's head words, which the plan does
  not give to the cycle. The bench reports a miss if that case no longer makes
  a row wait for priming.
