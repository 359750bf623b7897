mutants: the two survivors of the mutation check
================================================

The mutation check of the sign-off draws 30 mutants over all modules and 20
more in control logic, and runs the eight testbench runs of design.json on
each. With the testbench as it stands, every mutant of the first draw is
caught and two of the control draw survive::

    all pass 100 % (at least 85), 30 of 30 caught (1 others proved equivalent, 1 set aside)
    control pass 90 % (at least 70), 18 of 20 caught (1 others proved equivalent)
    note: survivor 100 (control): rtl/epi_sequencer.sv:164: '!valid_next' stuck at 1 in '!row_active_next & !valid_next', in the logic of u_sequencer.engine_idle
    note: survivor 106 (control): rtl/epi_aggregate.sv:242: g_aggregate[2].u_aggregate.write_pending is never reset

We looked at both in the RTL, applied each by hand to a private copy of
rtl/ and ran the copy two ways. First the testbench alone, as the check does.
Then a lockstep harness, in which a wrapper named ``asansol_epi`` holds the
unchanged RTL and the mutated copy (modules renamed) side by side. The
testbench drives both and checks the unchanged one, and the wrapper logs
every cycle in which a port differs, compares the output words of the two in
transfer order whatever their timing, and counts a few internal events. The
harness and the copies live only in the build folder.

Neither survivor gets a new test. Mutant 106 is equivalent at the ports.
Mutant 100 shows at the ports, but only as a row that starts one slot earlier
under back-pressure, and no rule of the specification is broken by that.
The reasons follow. The testbench is unchanged.

Survivor 106, write_pending of cost slice 2 without reset
---------------------------------------------------------

``write_pending`` is the write strobe of the cost slice's port 0. Its D input
is ``update_valid && update_phase == 2'd3``, and ``update_valid`` is cleared by
the same core reset. Without its own reset the flop therefore differs from
the original in one case only. When the core reset is asserted on the edge
right after a column's phase 3, so that a write is due, the original clears
the strobe at once. The mutant keeps it for one more edge, and on that edge,
still in reset, it writes ``write_word`` (the newest averages of that column)
to address 0, because ``write_address`` has already been cleared. On the next
edge it samples the cleared ``update_valid`` and agrees with the original
from then on. A strobe that starts at 1 at power-up gives at most the same
single write to address 0.

That write changes nothing that leaves the block:

* Word 0 of a cost slice is read only by column 511 (``read_address`` is
  ``x + 1`` in 9 bits), for the next row's column 0. A row after the reset
  always issues column 0 first, and column 0 writes word 0 two slots later,
  long before its own column 511 reads it. A reset in between starts over in
  the same way.
* Column 0 of a row takes its old value from ``prefetch_word``, which is
  loaded only through ``read_capture``. That flop is cleared by the reset, so
  the extra write is never captured.
* The read collision assertion is disabled in reset, and slots are invalid
  in the cycle of the extra write, so no read meets it.
* The macro is otherwise unchanged, and port 1 of a cost slice is unused.

So the mutant leaves a stale word 0 in slice 2 between the reset and the
next row's column 0, and nothing reads it in that interval. This holds also
when the first set after the reset is discarded. That set takes row index 0,
so the next row (index 1) blends with the slice from before the reset, and
it still reads word 0 only after its own column 0 has rewritten it.

In simulation the extra write happened 4 times in the eight runs and twice
more in a private sweep that puts the core reset at eight consecutive cycles
in mid-row, each followed by a set that is discarded after starting in order
(every second time) and two good rows:

================================  =======  =====  ======  =========  ==============
runs                              extra    port   word    reads of   word 0 equal
                                  writes   diffs  diffs   word 0     again after
                                                          while it   (cycles, by
                                                          differs    column 0 write)
================================  =======  =====  ======  =========  ==============
eight runs of design.json         4        0      0       0          1174 to 1877
reset sweep with discarded sets   2        0      0       0          2323
================================  =======  =====  ======  =========  ==============

This is an argument backed by simulation, not a proof. An equivalence check
of the module alone would show the extra write at the macro's pins, and a
proof at the top would need the macro's function and the column order of the
sequencer, which we did not set up. The check itself could not decide it for
the same reason.

Survivor 100, engine_idle without the slot term
-----------------------------------------------

``engine_idle`` is registered from ``!row_active_next & !valid_next``. With
``!valid_next`` stuck at 1 it is ``!row_active_next`` alone. The two differ
only when no row is active but the slot in flight is valid, which is exactly
the slot of column 511. In the phase 3 that issues column 511 the original
loads 0 and the mutant 1, and the mutant stays 1 through the four cycles of
that slot. From the next phase 3 on the two agree again.

``engine_idle`` is used only by the windows, where it lets a window that has
lost its stream (``stream_ok`` low) start priming. So the mutant lets such a
window start priming up to four cycles sooner, during column 511's slot. This
does not disturb column 511. The first prime shift comes at the earliest on
the edge that ends phase 3 of that slot (prime start, read request, read
pending, staging valid), and the select registers take their last pixel for
column 511 on that same edge, from the pixels before it. No row can start on
that phase 3 either, because ``windows_ready`` is low while a window primes.

The earlier prime reaches the ports only when the prime is what holds back
the next row. A window loses its stream when its view's word 3 of the next
set is not yet written when column 499 (at SHEAR 10) needs it, or when the
set it streams into is discarded. The set then completes at least 124 cycles
after that word 3, or after 1152 more words, so with ``out_ready`` high (one
column every four cycles, 48 cycles from column 499 to 511) the set completes
well after either prime has ended. Only a credit stall between column 499 and
column 511 lets the set complete early enough. We built that case in a
private run: views 0 to 7 and view 8's words 0 to 2 of the next set come
early, ``out_ready`` drops after output word 480 + r of the row (r = 0 to 11)
for 300 cycles, and the rest of view 8 is sent during the stall. The lockstep
harness then shows the mutant's row start one slot early, with the same words
in the same order:

==================================  ===========  ============
first result after the set's last   unchanged    mutant 100
word, stall after word 482 to 491   RTL
==================================  ===========  ============
cycles                              58           54
output words compared               12,288       0 differ
==================================  ===========  ============

With the stall after word 480 or 481 the stream is not lost and both give 30
cycles. In the eight runs of design.json the mutant changes ``engine_idle`` in
every row (36 to 232 cycles a run) and ``prime_start`` in 16 cycles of the
stalls and order runs, but no row start and no port. Six more runs with
other seeds (stalls, random, order and resets) gave the same result.

No test was added for it. The earlier start is a better timing, not a wrong
one: the specification bounds the latency only with ``out_ready`` high, and
it gives no earliest start for a row, so a check that caught the mutant would
have to pin the slower start of the present RTL, which no rule asks for.

Open points
-----------

* The design plan says that priming never delays a row. This holds with
  ``out_ready`` high. When credit stalls hold back the last columns of a row
  after a window has lost its stream, the next row's first result leaves 58
  cycles after its set's last word instead of 30, because the prime waits
  for the last column. The testbench leaves latency unchecked within 64
  cycles of a low ``out_ready``, so it does not see this. The plan should
  either say that the bound assumes ``out_ready`` high through the end of the
  previous row, or the prime would have to start earlier.
* Mutant 106 is argued and simulated, not proved.
* The two survivors remain in the check. The control draw stays at 18 of 20,
  above its bar of 14.

Commands
--------

The hand-mutated copies are build/m3/m100/rtl and build/m3/m106/rtl. The bench
on a copy is ``make sim`` with the copy's sources in ``SIM_RTL`` and its own
``SIM_DIR``. The lockstep harness (build/m3/lockstep.sh, with the wrapper
build/m3/lockstep_top.sv and a private bench with the two directed cases)
builds the unchanged and the mutated RTL together::

    make sim SIM_DIR=build/m3/m100/tb SIM_RTL="build/m3/m100/rtl/epi_pkg.sv ..."
    build/m3/lockstep.sh m100
    build/m3/lockstep.sh m106
    signoff run signoff/asansol_epi.toml --only lock,design,bench,mutants -j 4 --out build/signoff/m3

=======================================  ==================================
run                                      result
=======================================  ==================================
``make sim``, unchanged RTL              8 runs pass, 21 s
``make sim``, mutant 100 copy            8 runs pass (survives)
``make sim``, mutant 106 copy            8 runs pass (survives)
sign-off, lock, design, bench, mutants   all 30 of 30, control 18 of 20,
                                         survivors 100 and 106, 7.5 min
=======================================  ==================================
