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
needs fewer cells: skew5 meets the target with 0.065 ns to spare and keeps
0.56 mW under the power goal, and skew6 saves another 0.27 mW with only
0.012 ns of skew margin. We kept skew5: one round on the estimate and the
trim in the ECO stage.

Lines from the clock report of skew5::

    Clock report ss clk: 9427 sinks (7232 behind gates, 18 macro pins), late insertion 3.539 to 4.052 ns, mean 3.823, spread 0.512 ns, local skew 0.335 ns over 26749 register pairs

Not checked in the trials: hold, DRC and the other sign-off checks. The
release runs on the kept layout cover them.
