clock-power: clock trees for power, insertion and hold
======================================================

Release 1.0 closed the clock slew and trunk rules with planned trees that
cost 40.1 mW of the block's 199.1 mW, placed a clkbuf_16 at every tap, leaf
and delay stage, reached the registers 4.8 to 6.1 ns after the pin at ss, and
needed 1,097 hold buffers. These trials rebuilt the clock tree stage and the
stages after it on the frozen RTL and the same synthesized netlist (31,932
cells), one layout each, in the project's own build folder at 8 threads. Each
was judged at the clock tree stage and global route first, and then routed,
since a whole flow from the clock tree on takes about three minutes.

The sign-off figures below come from ``signoff run --only slack,electrical``
and ``--only power`` into folders of their own, on the routed layout of each
trial. The clock mean and local skew are those that ``make clock-report``
prints for ``clk`` at ss with late derates, the mean taken over all 9,393
sinks. The trunk faults come from ``make trunk-report``. A dash means the
item was not run on that trial.

What each trial changed
-----------------------

cp-1
  A buffer trunk as in release 1.0, with 600 um segments, every tap, leaf
  and macro buffer sized to its placed load, clock gates copied for groups
  of 16 registers within 80 um (843 gates and copies, from 1,646), a buffer
  after each gate whose load was beyond an sdlclkp_4, leaf buffers among
  their registers, and clkbuf_2 delay stages.
cp-2
  The feed and the four levels of halves as clkinv_16, every branch of a
  level with the same segment count, every gate with a buffer after it,
  gates and leaf buffers on taps of their own, and no delay stage ahead of a
  trunk inverter. The root was an inverter, to keep the inverters even, and
  its 38 fF input left 0.35 ns of slew at the port pin. In the first build of this trial the stages ahead of the
  inverters drove their 38 fF inputs and overshot, and two balance rounds
  raised the latest tap from 3.60 to 4.53 ns.
cp-3
  The root a buffer, and the feed repeater next to it a buffer where the
  inverters would be odd. One more balance round on the global routes. It
  added 141 stages, raised the latest tap again, and left 1,459 hold
  buffers. The round was dropped.
cp-4
  cp-2 without hold repair at the clock tree stage.
cp-5
  Hold of the input ports repaired only on the extracted route in the ECO
  stage. The buffer in the feed drove about 1 mm of trunk into the top
  branch point, with 0.42 ns of slew at ss, over the limit.
cp-6
  The feed all inverters and one segment longer, to keep the inverters
  even.
cp-7
  Hold repair aimed at the margin only, through the layout hook (see
  below), with hold repair at the clock tree stage and for the inputs at
  global route as in release 1.0. Taps and macro buffers at least clkbuf_8,
  and far macro segments of 350 um.
cp-8 to cp-12
  The trunk report, first run on cp-7, failed with 66 faults. These trials
  chased the cause: padding for delay cells (43 faults), leaf buffers back
  at the region's centre with clkbuf_4 delay stages (15), nets behind a gate
  taken as leaves (27), clkbuf_16 delay stages (5), and clkinv_2 plus
  clkinv_1 delay stages (7).
cp-13
  No padding for delay cells, the cells at a region's centre stacked one
  row apart, and a trunk repair round in the ECO stage that routes again
  the trunk nets with faults.
cp-14
  Far macro pins fed one stage earlier with 300 um segments, and the leaf
  aim lowered from 0.11 to 0.10 ns at tt.
cp-15
  A clkinv_2 and clkinv_1 only for the first stage of a delay chain, which
  faces a trunk, and clkbuf_2 for the rest. Region branch buffers sized to
  their load. Up to four trunk repair rounds.

Results
-------

=====  ======  =====  =======  =======  ======  ==========  =======  ======
trial  setup   hold   clock    total    hold    clk mean /  trunk    setup
       (ns)    (ns)   (mW)     (mW)     bufs    local       faults   (flow)
                                                skew (ns)
=====  ======  =====  =======  =======  ======  ==========  =======  ======
1.0    +0.096  0.055  40.13    199.13   1,097   5.130* /    0        +0.08
                                                0.538*
cp-1   +0.601  0.065  24.94    184.05   1,169   4.824 /     -        +0.35
                                                0.687
cp-2   +0.082  0.059  27.63    186.38   798     4.035 /     -        +0.12
                                                0.577
cp-3   -       -      -        -        1,459   -           -        +0.07
cp-4   +0.116  0.068  -        -        985     4.264 /     -        +0.06
                                                0.475
cp-5   +0.205  0.071  27.64    186.40   970     -           -        +0.17
cp-6   -0.025  0.072  -        -        964     4.077 /     -        +0.12
                                                0.565
cp-7   +0.907  0.015  28.59    187.59   452     4.076 /     66       +0.82
                                                0.516
cp-8   -       -      -        -        484     4.080 /     43       +0.21
                                                0.448
cp-9   -       -      -        -        533     -           15       +0.48
cp-10  -       -      -        -        536     -           27       +0.70
cp-11  -       -      -        -        568     -           5        +0.09
cp-12  -       -      29.67    189.13   497     -           7        +0.12
cp-13  +0.709  0.035  29.32    188.44   436     4.019 / -   0        +0.65
cp-14  -       -      -        -        374     -           2        +0.61
cp-15  +0.630  0.049  29.00    188.38   434     4.129 /     0        +0.52
                                                0.521
=====  ======  =====  =======  =======  ======  ==========  =======  ======

The release 1.0 row is from its sign-off (signoff-3). Its clock figures,
marked with a star, were read on sign-off's parasitics, and the trials'
on the flow's own. The two do not compare directly. On cp-15 the flow's
parasitics give a mean of 4.129 ns and a local skew of 0.521 ns, and
sign-off's give 3.821 and 0.463 ns (signoff-4). Only the release 1.0 and
cp-15 cells were checked against a clock report log that still exists. The
logs and flow parasitics of cp-1 to cp-13 are gone, so their cells hold the
figures as they were written during the trials and were not re-measured.
The setup and hold columns are sign-off's worst slack in functional mode at
ss and over every corner.

Power
-----

The clock power of release 1.0 split as 12.2 mW in the 1,646 gates and
copies, 9.2 mW in the 313 taps, 8.5 mW in the leaf buffers, 5.2 mW in the
branch buffers and 4.2 mW in the 252 clkbuf_16 delay stages. On cp-15 the
power report of the partial run splits it as 4.3 mW in 943 gates, 7.2 mW in
the buffers after them (which toggle only while their gate is open, 23% of
the cycles on average), 5.0 mW in the branch cells, 4.9 mW in the leaf
buffers, 4.8 mW in the taps and 2.4 mW in 1,070 delay cells. The
flip-flops' own clock pins count as sequential power, 29.9 mW against 29.4.

The gate groups took the most. A gate's clock pin and latch cost 2.3 uW at
every edge whether it is open or not, and on cp-1 fewer, larger groups with
a buffer after the gate took the gates from 12.2 to 10.2 mW. Sizing the
taps and leaf buffers to their load and the clkbuf_2 delay stages took most
of the rest. cp-2 cost 2.7 mW more than cp-1. Besides the inverter trunk it
put a buffer after every gate and added the delay stages that the balance of
gated against free registers needs, and we did not split the 2.7 mW among
the three.

Hold padding
------------

From cp-2 to cp-6 setup was limited by the west inputs, whose hold padding
was far more than their hold needed. On cp-2 the path from ``in_data[4]``
to ``u_input.word_data[4]`` had two dlygate4sd3 cells, 2.48 ns at ss, and
its hold at ff read +0.468 ns at sign-off, where one cell would have held
+0.12 ns. Moving the inputs' repair to the extracted route (cp-5) did not
change it, which showed that the estimate was not the cause. On the routed
database of cp-6, repair of an input that missed hold by 0.25 ns at ff and
0.60 ns at ss put twelve buffers on it and left it 0.46 and 1.37 ns past
hold, with the default options of the repair, and the same with small cells
only. The repair sized its padding by the slow corner's miss with the fast
corner's cell delays. With its options that aim at the margin and pad no end
that meets it, it took one delay cell and left 0.11 and 0.39 ns. These
options stand in the layout hook (see ``tools/``), and took the hold buffers
from about 1,000 to about 450 and setup at sign-off from +0.205 ns (cp-5) to
+0.907 ns (cp-7).

Trunk faults
------------

The trunk report of cp-7 failed with 66 faults on eleven nets. The nets
were routed in part or whole on met1 to met3 at the minimum width, and each
had small cells as loads: clkbuf_2 delay stages, clkbuf_4 and clkbuf_8 taps
or leaf buffers. On cp-10 the router's log found 277 antenna violations after
its first passes and mended them. A clkbuf_4 has 0.21 um2 of gate where a
clkbuf_16 has 0.85, and with its diode it carries only some 350 um of trunk
under the antenna rule, so the router bridged such nets on the lower metals.
clkbuf_16 delay stages (cp-11) took the faults to 5, but their 565 stages
would cost about 8 mW by the Liberty's internal power. A clkinv_2 (0.58 um2)
facing the trunk, with a clkinv_1 behind it, kept the faults as low (7 on
cp-12) at about a quarter of that power. The last
faults were short runs a few micrometres past the pin reach, between cells
that the legalizer had spread round a region's centre (cp-13). Stacking
those cells one row apart and routing the faulty trunk nets again in the
ECO stage cleared them: on cp-15 the first repair round found 5 nets, the
second 1 and the third none.

Clock arrival and skew
----------------------

The inverter trunk brought the clock gate inputs of cp-15 to 3.22 to
3.82 ns at ss on the flow's parasitics, and the far macro clock pins into
the balance (3.86 to 4.22 ns). On sign-off's parasitics cp-15 reads 2.94 to
3.44 ns at the gate inputs and 3.58 to 3.88 ns at the macro pins, against
4.45 to 4.96 ns and up to 6.11 ns on release 1.0. Across the inverter
trunks from cp-2 on, the table's mean arrival stayed between 4.02 and
4.26 ns and its local skew between 0.45 and 0.58 ns, on the flow's
parasitics. A gate and its buffer are two cells where a leaf buffer is
one, so the leaf taps wait behind delay stages, and the balance works on the
placement estimate, which the routed arrivals miss by up to 0.4 ns, unevenly.
A balance round on the global routes (cp-3) added latency and did not pay.

What was not run
----------------

The whole sign-off, the scan shift, the four-state runs and the floorplan
check were run only on the trial that was kept (see the run record
signoff-4 and release-1.1). The partial runs above did not run DRC, LVS,
equivalence or IR drop.
