rebuild-1: make signoff from a clean checkout
=============================================

We ran ``make signoff`` in a fresh clone of commit 3c521b0, with an empty
build folder, at the pinned 8 threads. It ran all stages from synthesis to
the hand-off views, the whole sign-off and then ``make own-checks``, in 60
minutes.

The final DEF equals route-5's apart from its header, and the GDS has the
same sha256 (16aaa9cc...), so the clean build reproduced the layout that
signoff-3 judged. Verdict::

    SIGNOFF PASS asansol_epi: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The record check compared the figures of the run with ``runs/signoff.csv``
of signoff-3 and passed. Setup +0.096078 ns, hold +0.054949 ns, power
199.13 mW, IR 1.244% and clock-pin slew at tt 118.05 ps are each equal to
signoff-3. The lock check found no lock beside the clone, so it was not
applicable here (it passes in the project, see signoff-3). Our checks in the
same run::

    Trunk report: every trunk segment on met4 or met5 at twice the minimum width
    Met5 check: no signal net on met5
    Clock slew ss: 15565 clock-net pins, worst 0.3138 ns, 0 over 0.400 ns
    Clock slew ff: 15565 clock-net pins, worst 0.1412 ns, 0 over 0.400 ns
    Clock slew tt: 9510 register clock pins, worst 0.1270 ns, 0 over 0.150 ns
    utilization 49.1% (cells, taps and macros over the core)

These slews are on the flow's parasitics. The figures on the parasitics of
sign-off are in signoff-3.
