skew-trials: local skew on the release 2.0 outline
==================================================

Release 1.1 set a target of at most 0.40 ns of local skew at ss, which our
clock report measures over the launch and capture registers of the worst
setup and hold path into each endpoint. Releases 1.1 and 1.2 missed it at
0.463 ns. On the first layout of release 2.0 with spare cells (spare-3) the
report read 0.466 ns on sign-off's parasitics, so we tried again. Each trial
below is the whole flow in a copy of the tree, then sign-off's extraction
alone (``signoff run --only parasitics``) and ``make clock-report`` on it.
Power figures are sign-off's estimates (``--only power``).

Cause
-----

The worst pairs join registers a few microns apart whose taps sit on the
two halves of the trunk, so nearly the whole tree is unshared and the pair
sees the spread between taps. We compared each tap's arrival on three sets
of parasitics of spare-3: the placement estimate that the balance works on,
the flow's extraction and sign-off's.

* After the balance the taps' latest clock pins were 0.20 ns apart on the
  estimate. At the end of the flow the same estimate put the tap means
  0.35 ns apart, because timing repair, hold repair and legalization come
  after the balance.
* Sign-off's tap arrivals differ from the estimate by 0.057 ns (standard
  deviation), with a systematic 0.06 ns between the two halves. Changing
  the estimate's clock wire resistance and capacitance moved the mean and
  left the spread as it was, so the error is not in the wire figures.
* The flow's extraction reads the clock 0.28 ns later than sign-off's, but
  its tap-to-tap differences follow sign-off's with a correlation of 0.89
  and a slope of 0.64.

So the taps have to be balanced on the extracted route, with the flow's
differences scaled down to sign-off's.

Trials
------

=======  ================================================  ==========  ============  =========  ===========
trial    change                                            delay       local skew    power      clock power
                                                           stages      (ns)          (mW)       (mW)
=======  ================================================  ==========  ============  =========  ===========
spare-3  two balance rounds at 0.27 ns a stage (as 1.1)    657         0.466         not run    not run
skew1    three rounds at 0.20 ns a stage                   884         0.411         not run    not run
skew2    skew1, then a trim on the extracted route at      1,267       0.413         not run    not run
         0.20 ns a stage
skew3    skew1, then the trim at 0.31 ns a stage           1,128       0.305         189.86     30.17
skew4    two rounds at 0.27 ns, then the trim at 0.31 ns   982         0.379         189.00     29.60
skew5    one round at 0.27 ns, then the trim at 0.31 ns    772         0.335         188.44     28.68
skew6    skew5 with the trim's rounding at 0.3 of a stage  711         0.388         188.17     28.41
=======  ================================================  ==========  ============  =========  ===========

skew1 cut the estimate's residue, and the routed spread stayed. skew2
trimmed on the flow's extraction at face value, overshot every early tap
by about half and left the skew where it was. With the trim's stage counted
at 0.31 ns (0.20 ns divided by the slope), skew3 reached 0.305 ns, but its
1,128 delay cells took the clock power over the 30 mW goal and the power
over 189 mW. Balancing less on the estimate and leaving the rest to the trim
needed fewer cells: skew5 met the target with 0.065 ns to spare and kept
0.56 mW under the power goal, and we first kept it (commit 78f1f2d).

On the final grid
-----------------

The gap straps of the power grid and the ECO stage's second repair round
came after skew5 (commits 4a0d260 to 34cd6e0). On that layout the same trim
went wrong. signoff-6, the whole sign-off of it, passed, but our clock
report on its parasitics read 0.661 ns::

    capture after launch    0.6614 ns  u_sequencer.clamp_high[5]$_DFF_PN0_/CLK to g_window[2].u_window.high_bound[5]$_DFF_PN0_/CLK

The trim had put two stages in front of taps whose latest pin looked early
on the flow's extraction but whose mean was not, and three such taps came
out 0.2 to 0.4 ns after the rest. We tried the trim on the taps' mean
arrivals, aiming at a percentile and with a cap on the stages, against the
two balance rounds of release 1.1 without a trim, all on the final grid:

=======  ================================================  ==========  ============  =========  ===========
trial    change                                            delay       local skew    power      clock power
                                                           stages      (ns)          (mW)       (mW)
=======  ================================================  ==========  ============  =========  ===========
skew7    one round, trim on means at the 90th percentile,  634         0.401         187.56     28.23
         at most one stage a tap
skew8    two rounds at 0.27 ns, no trim                    656         0.403         187.19     28.28
skew9    skew7 aiming at the latest mean                   735         0.507         not run    not run
skew10   skew7 with at most two stages a tap               636         0.430         not run    not run
=======  ================================================  ==========  ============  =========  ===========

Without a trim the skew on the final grid is 0.403 ns, and no trim that we
tried improved on it by more than 0.002 ns without going wrong elsewhere.
We kept the two balance rounds without a trim (skew8, commit 27342a0), which
also gives the lowest power. The target of at most 0.40 ns stays missed at
0.403 ns and is listed in ``signoff/pending`` with the attempts above.

Lines from the clock report of skew8::

    Clock report ss clk: 9427 sinks (7232 behind gates, 18 macro pins), late insertion 3.476 to 3.956 ns, mean 3.756, spread 0.480 ns, local skew 0.403 ns over 26688 register pairs

Not checked in the trials: DRC and the other sign-off checks. The release
runs on the kept layout cover them.
