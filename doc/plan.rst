Asansol-EPI design plan
=======================

Asansol-EPI estimates, for every pixel of the center view's row, which of 16
epipolar slopes best explains the nine views of a plenoptic camera. It is one
flat sky130hd block, ``asansol_epi``, with nine
``sky130_sram_2kbyte_1rw1r_32x512_8`` macros. The core clock ``clk`` runs at
82.5 MHz (12.12 ns) at the ss, 1.60 V, 100 C corner, and the engine produces
one depth pixel every four cycles: 20.6 Mpixel/s, or 512 x 384 depth maps at
100 frames/s. The register port runs on its own 25 MHz clock ``reg_clk``.

This plan is the specification of the block. What is seen at the ports and
registers is specified in the *Asansol-EPI interface*, and verification works
from the two together.

Function
--------

A row set is the same row of all nine views. Views are numbered 0 to 8 and
``u = view - 4`` is the view offset, so view 4 (u = 0) is the center view.
``P(v, x)`` is pixel x of view v in the current row, with x clamped to 0..511,
so pixels outside the row take the nearest edge pixel.

Shear
~~~~~

For hypothesis ``s`` (0 to 15) the sample of view v is taken ``q(u, s)``
quarter pixels from column x::

    n = u * (s - 8) * SHEAR
    q = (n >= 0) ? (n + 4) >> 3 : -((-n + 4) >> 3)      # n / 8, halves away from zero
    i = q >>> 2                                          # floor(q / 4)
    f = q & 3                                            # quarter-pixel fraction

``SHEAR`` is the sizing parameter of ``asansol_epi`` (6 to 10). At SHEAR = 8
view 0 moves from +8 pixels (s = 0) to -7 pixels (s = 15) and view 8 from -8
to +7. The first synthesis set it to 10 (see Sizes below).

Interpolation
~~~~~~~~~~~~~

The three taps are ``a = P(v, x+i)``, ``b = P(v, x+i+1)`` and
``c = P(v, x+i+2)``. Intensity and gradient are kept in quarter units, so no
bit is lost::

    I = (4 - f) * a + f * b                  # 0 .. 1020
    G = (4 - f) * (b - a) + f * (c - b)      # -1020 .. 1020

The center view has q = 0 for every hypothesis, so ``Ic = 4 * P(4, x)`` and
``Gc = 4 * (P(4, x+1) - P(4, x))``.

Cost
~~~~

The raw cost sums both channels over the eight outer views, and is then
compressed to 8 bits::

    D(s, x) = sum over v != 4 of |I_v - Ic| + |G_v - Gc|      # 0 .. 24480, 15 bits
    C(s, x) = min(255, D(s, x) >> COST_SHIFT)

Vertical recursion
~~~~~~~~~~~~~~~~~~

Each of the 16 x 512 costs is smoothed from row to row with a one-pole
recursion. ``A`` is 8 bits and is kept in the cost-slice memories::

    first row of a frame:  A = C
    other rows:            A = A_old + ((C - A_old + r) >>> K)
                           r = (C > A_old) ? 2**K - 1 : 0

``K`` is RECURSION_SHIFT (0 to 7). Rounding toward C makes every row move A at
least one step toward C, so A settles on a constant C from either side, from
any start, within 7 x 2**K rows (17 rows at K = 2, 191 at K = 7, found by
trying every start and target). With K = 0 the recursion is off and A = C.

Horizontal box
~~~~~~~~~~~~~~

Five columns are summed, with columns outside the row replaced by the nearest
edge column::

    B(s, x) = sum for d = -2 .. 2 of A(s, clamp(x + d, 0, 511))       # 0 .. 1275

At the left edge ``B(s, 0) = 3 A(s, 0) + A(s, 1) + A(s, 2)``, and at the right
edge ``B(s, 511) = A(s, 509) + A(s, 510) + 3 A(s, 511)``.

Selection
~~~~~~~~~

``s*`` is the hypothesis with the smallest B, the lowest s on a tie, and
``B0 = B(s*, x)``. The second best ``B2`` is the smallest B over the
hypotheses other than s*-1, s* and s*+1.

The sub-step fit places a parabola through the three costs around s*. With
``Bm = B(s*-1, x)`` and ``Bp = B(s*+1, x)``, for 0 < s* < 15::

    num = Bm - Bp
    den = Bm + Bp - 2 * B0                      # >= |num|, since B0 is the minimum
    offset = 0                                  if den == 0
             sign(num) * floor((16 * |num| + den) / (2 * den))    otherwise   # -8 .. 8
    depth = 16 * s* + offset                    # sixteenths of a step, 8 .. 232

At s* = 0 and s* = 15 the fit is not made and ``depth = 16 * s*``.

The confidence compares the best and second-best costs::

    conf = floor(256 * (B2 - B0) / (B2 + 1))    # 0 .. 255

The output word is ``{depth[7:0], conf[7:0]}``.

Frames and configuration
~~~~~~~~~~~~~~~~~~~~~~~~

Rows carry a row index from 0 to FRAME_ROWS - 1, given when the row starts.
The row after a row whose index is FRAME_ROWS - 1 or more has index 0, so
FRAME_ROWS of 0 or 1 makes every row a frame start. A row with index 0 is the
first row of a frame. Its recursion starts at A = C, and the core applies the
configuration that it holds at the moment the row starts. All columns of a
row are computed with one configuration. The row index restarts at 0 after a
core reset and after a frame-restart command.

The input stream carries no frame mark. After a core reset alone the first set
that completes is therefore row 0, wherever the source is in its frame. The
source keeps the frames in step by starting a new frame after the reset, and
a source that runs on through the reset leaves the block's frames shifted
until the host writes a frame-restart command at the end of the source's
frame. *Asansol-EPI interface*, Core reset alone, gives both procedures and
what the registers show.

A set that the order check discards (see *Asansol-EPI interface*, Input
stream) still advances the row index by one if it began in order, so that a
single faulty row does not move the frame boundary of later frames. Such a
row produces no output, and the next row's recursion blends with the last row
that did. A discarded set that takes index 0 begins a frame in which no row
has started yet, so the next row to start applies the configuration as a
frame's first row would, while it keeps its index and blends. Until a row has produced output after power-up, the rows of that
frame blend with undefined cost-slice contents, so their words are undefined.
A set discarded from its first word takes no index and moves the
boundary by one row, which the host restores in the same way as after a core
reset.

Pipeline and latency
--------------------

Each column x takes four cycles, phases p = 0 to 3. In phase p, lane L
evaluates hypothesis ``s = 4L + p``, so each lane covers a quarter of the shear
range. Columns are issued only on a free-running four-cycle slot. The phase
counter runs from reset and is not restarted, and a column always starts in
phase 0. Every unit after the issue point therefore sees the same phase in
the same slot position, and the cost-slice read and write cannot meet on one
port, whatever pauses the column issue takes.

Processing of a row starts once its set is complete and the previous row has
issued its last column. Column issue also waits for an output credit. Nothing
after the issue point ever stalls.

A row's first result must leave at most 36 cycles after the set's last word.

==========================================================  =======
step                                                        cycles
==========================================================  =======
last word accepted, set complete, column 0 issued           3 (up to 6 when not held)
columns 0, 1, 2 issued                                      12
select register at the window, crossbar transit register    2
interpolation, differences, sum tree (2), compression       5
recursion update (old value prefetched), box running sum    2
minimum and second best finished, fit operands              3
sub-step and confidence division (four-cycle iterative)     4
output register                                             1
total                                                       32 held, 35 unheld
==========================================================  =======

The box needs columns x+1 and x+2, so a row's last two results (x = 510, 511)
leave in the slots of the next row's columns 0 and 1. When no row follows at
once, the sequencer issues up to two flush slots, which carry no column but
push those results out. Each slot gives at most one output word, and a slot
that will give one is issued only with an output credit.

Two rules keep the bound true whatever the input does.

* The windows stream across row boundaries. A window takes the next row's
  first words when it needs them, if they are written by then, and otherwise
  is primed from words 0 to ``(SHEAR + 2) / 4`` of every view (words 0 to 2 at
  SHEAR = 8, 0 to 3 at SHEAR = 10) once the engine is idle. A set completes at
  least 124 cycles after its last view's word 3, so priming never delays a
  row. A discarded set clears the written and primed state of every view, and
  the windows are primed again from the set that replaces it.
* ``in_ready`` stays low for the word offered in place of a set's last word
  while the previous row has more than three cycles of column issue left. A
  waiting set is then admitted just in time to start back to back, even from a
  source that needs one cycle to present the word again after ready rises.
  Rows then follow each other with no bubble. The sustained rate is then 4
  cycles a pixel (2048 cycles a row), and the input is 1152 / 2048 = 56% busy.

The rate assumes ``out_ready`` high. The latency bound holds when
``out_ready`` has been high since the previous row's first result. After an
output stall in the previous row, a row whose windows have lost the stream
starts N slots after the previous row's last column (Row start after
priming), and its first result then leaves 4 N cycles after the previous
row's last result, which misses the bound (59 cycles after its set's last
word at SHEAR 10, 51 at SHEAR 6, in the testbench's stalls run).

Row start after priming
~~~~~~~~~~~~~~~~~~~~~~~

A window that has lost its stream primes once the engine is idle, which is
from phase 0 of the first slot after the slot of the previous row's column
511. It does not start during that slot, because the selects of column 511
still take pixels from the window's shift register in all four phases.
Priming reads words 0 to ``(SHEAR + 2) / 4`` on the view's own read cycles
(phases 0 and 2 for an even view, 1 and 3 for an odd one), one word every six
cycles, and shifts in ``SHEAR + 3`` pixels, one a cycle from the second cycle
after each read. The window is ready in the cycle after its last shift, the
sequencer sees that one cycle later, and the row starts at the next phase 3,
so column 0 goes out in the following slot.

The row waits for its slowest window. View 8's head words are written last,
so view 8 primes whenever another window primes for a late set, and a
discarded set makes every window prime. A row whose set is complete by the
end of the previous row's column 511 (a held set always is) therefore issues
column 0 either in the next slot or exactly N slots after column 511:

=====  ==
SHEAR  N
=====  ==
6, 7   6
8, 9   7
10     8
=====  ==

With ``out_ready`` high, the row's first result then leaves 4 N cycles after
the previous row's last result, against 4 cycles for rows back to back.

Memories
--------

========================  =========  ==================================================
unit                      macros     use
========================  =========  ==================================================
epi_linebuf 0 to 4        5          views 2k and 2k+1 (linebuf 4 holds view 8 alone);
                                     address ``{row parity, view bit, word[6:0]}``;
                                     write on port 0, window reads on port 1
epi_aggregate 0 to 3      4          cost slice L: word x holds A for slopes 4L to
                                     4L+3, byte p for slope 4L+p; port 0 only, one
                                     read and one write a column
========================  =========  ==================================================

``epi_sram_512x32`` wraps the macro and is the only module that names it. The
macro registers its inputs on the rising edge and drives read data after the
falling edge, so read data is used in the cycle after the address.

Units
-----

=================  =========  ======================================================
unit               instances  job
=================  =========  ======================================================
epi_input          1          input register, order check, row-set admission,
                              line-buffer write bus, in_ready hold-off
epi_linebuf        5          one line-buffer macro and its port muxing
epi_window         9          pixels x-SHEAR to x+SHEAR+2 of one view, fed with one
                              word every 16 cycles; 12 sheared selects (3 taps for
                              each lane) with the edge clamp applied in the index
epi_lane           4          transit register, interpolation, differences, sum over
                              the eight outer views, compression
epi_aggregate      4          vertical recursion in its slice, five-column box
epi_select         1          minimum and second best, sub-step fit, confidence,
                              output FIFO, east port
epi_sequencer      1          phase slot, row and column counters, shear table,
                              column issue with output credits, row index
epi_regs           1          register file on reg_clk, configuration crossing into
                              clk, status crossing back
epi_clock_gate     many       wrapper of sky130_fd_sc_hd__sdlclkp
epi_sync           many       two-flop synchronizer
epi_reset_sync     2          reset synchronizer
=================  =========  ======================================================

Clocks and resets
-----------------

``clk`` enters at the middle of the south edge and ``reg_clk`` at the middle of
the north edge. The two clocks are asynchronous. Each clock tree is built as
trunks from the root to the last buffer level before flops and clock gates,
routed on met4 and met5 at twice the minimum width and spacing, with leaf nets
on met1 to met4. The macro clock pins are sinks of the same leaf level as the
flops.

Each reset is synchronized by two flops on its own clock for both assertion
and release, so the ports and the logic behind them enter and leave reset on
the same edge. The clocks must run during reset. In ``scan_mode`` the
synchronizers are bypassed and the reset pins are driven from ``rst_n`` and
``reg_rst_n`` directly.

Clock gates (sdlclkp, test enable on ``scan_en``) hold the per-pixel stages,
which load once every four cycles, and the idle engine. Synchronizer flops are
left off the scan chains.

The configuration and status crossings are described in *Asansol-EPI
interface*, Clock-domain crossings.

Clock structure
---------------

The clock trees are planned from the placed pins by ``flow/clock_plan.tcl``
in the clock tree stage, and no tree builder runs. Each driver is sized to
its load from the Liberty tables, the upper levels are inverters, and the
trees are balanced by their structure first and by small delay stages last.
The trials that led to this structure are in the run records clock-trials
and clock-power.

Clock gates by location
  Synthesis gives each enable one gate, whose registers placement spreads
  over up to 650 um. We copy each gate, one copy for each group of at most
  16 of its registers within 80 um, which gives 943 gates and copies (100
  gates, 843 copies) where the earlier groups of 8 within 40 um gave 1,646. A copy sits among its
  registers, takes the gate's clock, enable and test enable, and drives them
  through a buffer beside it. The gate is an sdlclkp_2. Its own clock pin
  and latch cost about 2.3 uW at every edge whether it is open or not,
  while the buffer after it toggles only while the gate is open (23% of
  the cycles on the workload, on average). The trunk ends at the gates, so
  the nets behind a gate are leaves. The nets from a tap to its leaf buffers
  are trunks.

Trunk
  The pins of a clock (the gates' clock pins, the registers outside the
  gates and the macros' clock pins) are cut into regions of equal pin count,
  by halves across the longer side of the pins each time. The ``clk`` trunk
  has four levels of halves and one of eighths, which give 128 regions of
  about 24 pins. The ``reg_clk`` trunk has one level of eighths. Each branch
  point lies at the centroid of its children and has one driver for each
  child, a quarter of the way towards it. The whole tree is planned before
  any cell goes in, so that every branch of one level above the regions gets
  the same number of segments, and every path from the port passes the same
  number of cells. The branches into the regions keep their own count, since
  one long branch there would add a repeater to each of the 128.

Inverters
  The feed from the port and the four levels of halves are clkinv_16. At ss
  a clkinv_16 takes 0.2 to 0.27 ns into 0.2 pF, where a clkbuf_16 takes
  0.37 to 0.44 ns into 0.14 pF (input slews of 0.1 to 0.25 ns), so each of
  these stages costs about half the delay.
  Power stays the same: the inverter's internal energy is 0.07 pJ a cycle
  and its 38 fF input adds 0.12 pJ, against 0.18 and 0.02 pJ for the
  buffer. The root beside the port is a clkbuf_16, whose 7 fF input keeps
  the slew at the port pin low, and the feed has as many segments as keep
  the number of inverters on every path even (two inverters over 1157 um on
  ``clk``). The branches into the regions and everything below are
  buffers.

Segment budget
  A trunk segment runs at most 600 um from a driver to the branch point it
  feeds. At twice the width and spacing a trunk takes 0.22 fF/um with its
  pins on the slow extraction, so 600 um is 0.13 pF, and with two clkinv_16
  inputs 0.21 pF, which a clkinv_16 drives with 0.22 ns of slew at ss. The
  net at a branch point also carries the wire out to its children's drivers,
  a quarter of the way to each, so the upper nets reach 0.2 to 0.3 pF and
  0.25 to 0.3 ns at ss, inside the 0.40 ns limit. With this budget no level
  above the regions needs a repeater, and the feed from the port takes one
  segment more than its 1157 um need, to keep the inverters even. The wire's
  resistance counts for little (twice-width met4 has 0.078 ohm/um and met5
  0.009 ohm/um).

Regions
  A region's taps and leaf buffers sit at its centre, so that the trunk ends
  there and the wires out to the registers are leaves. Gates and leaf
  buffers hang on taps of their own, at most 12 loads within 150 um to a
  tap, because a gate and its buffer are two cells where a leaf buffer is
  one, and the balance can then delay the leaf buffers' taps alone. A leaf
  buffer drives at most 12 free registers or near macro clock pins within
  80 um.

Drive by load
  Once the tree is placed, each tap, leaf buffer, gate buffer and macro
  buffer takes the smallest cell whose slew at its estimated load stays
  within its aim. The register clock pins are held to 150 ps at tt, and
  every clock net to 0.40 ns at ss and ff. A net into register clock pins
  aims at 0.10 ns at tt, which leaves room for routed wire that the
  placement estimate does not see (0.134 ns routed where 0.11 was aimed at
  on trial cp-13). It then stays near 0.17 ns at ss. A net into buffer and
  gate inputs aims at 0.25 ns at ss. From the Liberty tables:

  ==================  ==========================  ============================
  cell                largest load, register      largest load, buffer and
                      pins (tt, 0.10 ns)          gate inputs (ss, 0.25 ns)
  ==================  ==========================  ============================
  clkbuf_4            0.028 pF                    not used
  clkbuf_8            0.050 pF                    0.087 pF
  clkbuf_16           0.083 pF                    0.150 pF
  ==================  ==========================  ============================

  Taps and macro buffers take no clkbuf_4. Its 0.21 um2 of gate cannot
  carry a trunk's metal under the antenna rule, where clkbuf_8 carries
  about 700 um with its diode.

Far macro clock pins
  A macro clock pin further than 200 um from its region's centre (the
  write-port clocks at the macros' outer corners) gets a buffer of its own
  beside the pin, fed by repeaters every 300 um from the net above the
  region's branch buffer. The way to the corner runs round the macro, so
  these segments are shorter, and the feed starts one stage earlier than the
  taps so that it does not arrive after them. These pins are in the
  balance, which can only delay them.

Balance
  After the tree is placed and sized, each tap is set the number of delay
  stages by which its latest clock pin lies ahead of the latest register tap
  of its clock, in two rounds on the placement estimate. A stage takes about
  0.27 ns at ss. The first stage of a chain faces a trunk, whose metal a
  small buffer input cannot carry under the antenna rule even with its
  diode (clkbuf_4 stages left 15 to 27 trunk faults), so it is a clkinv_2
  (0.58 um2 of gate) followed by a clkinv_1. The later stages face only the
  stage before and are clkbuf_2. Either takes about a quarter of a
  clkbuf_16's power. The stages that a group of
  taps all need go in front of their highest shared branch buffer, never in
  front of a trunk inverter, whose 38 fF input would double a stage's delay.
  The far macro buffers are brought to the same time but never set it.

Layers, antennas and routing
  Trunks, from the port to the taps, are routed at twice the minimum width
  and spacing on met4 and met5. Leaf nets keep to met1 to met4. The
  power-grid step lays one met5 track midway between each pair of met5
  straps over the whole core, so a trunk can run at any row. Met5 carries
  no signal. Every trunk of 100 um or more gets a diode beside each load
  before the route, and the router routes the trunks first. The router
  still leaves a few trunk segments a little past a pin on met1 to met3, or
  at the minimum width, so the ECO stage judges every trunk segment as the
  trunk report does and routes the nets with a fault again.

Measured
  These figures were measured on cp-15 with sign-off's parasitics
  (signoff-4) by ``make clock-report`` and ``make check-clock-slew``. The
  trees hold 943 gates and copies, 32 clkinv_16, 146 clkbuf_16, 1,072
  clkbuf_8 and 526 clkbuf_4, and 601 delay stages. ``clk`` reaches its sinks
  3.44 to 4.13 ns after the port at ss with the late derates, 3.82 ns on
  average, and sign-off's mean arrival, midway between early and late, is
  3.50 ns. The local skew between the launch and capture registers of the
  worst paths is 0.46 ns. The macro clock pins lie inside that range, at
  3.58 to 3.88 ns. At ff ``clk`` arrives 1.31 to 1.54 ns after its port,
  and ``reg_clk`` reaches its registers 1.26 to 1.35 ns after its port at
  ss. The latest clock-net slew is 0.315 ns at ss and 0.132 ns at ff, and
  the register clock pins see at most 132 ps at tt. Sign-off estimates the
  clock power at 29.0 mW of the block's 188.4 mW.

Floorplan
---------

This section gives release 1's outline, and release 2.0's follows in its own
section, Release 2.0: area derivative.

The line buffers and cost slices sit in a north row and a south row, with the
ninth macro (LB2) at the west middle::

     north edge: reg_ pins
     +-------------------------------------------------------------+
     | LB0 (FS)   LB1 (FS)      reg logic    CS0 (N)    CS1 (N)      |
     | in_   windows 0-5      lanes 0..3      aggregate 0,1          |
     | pins  LB2 (N), windows 4,5             select, output    out_ |
     | west  windows 6-8                      aggregate 2,3     pins |
     | LB3 (N)    LB4 (N)      scan logic    CS2 (FS)   CS3 (FS)     |
     +-------------------------------------------------------------+
     south edge: clk, rst_n, scan_ pins

Every macro face with signal pins keeps a channel of at least 40 um to the
core edge. The rows stop 12 um short of the macros, so that the gcells
against a macro face are left to its pins' wires. Read faces look into the
middle band. The line buffers write on port 0 from the channels along the
north and south edges, fed from the input register beside the west pins.
Each window sits at its line buffer's read face and sends 24 bits to each
lane, so the long crossbar wires are 864 point-to-point bits rather than
whole windows.

Signals use met1 to met4. Met5 carries only power and the clock trunks. The
power grid is met1 rails, met4 vertical and met5 horizontal straps, and met5
straps cross the macros to their met4 rings. It is fed from block pins on the
north and south edges.

Budgets
-------

===========================  =====================================================
budget                       figure
===========================  =====================================================
stage logic                  12.12 - 0.364 setup uncertainty - 0.79 clock to Q -
                             0.47 scan flop setup - 0.21 to 0.49 derate spread on
                             the unshared clock path (0.19 of its 1.1 ns inside a
                             region, 2.6 ns across the die) - 0.14 balance residue
                             (half a delay stage), with the late derate: 8.9 to
                             9.1 ns of underated delay, 6 full-adder or mux4
                             levels at ss, 5 in a stage that also crosses a
                             millimetre
west input to first flop     12.12 - 7.9 - 0.364 = 3.86 ns
clock to in_ready pin        3.86 ns
east ports                   12.12 - 5.5 - 0.364 = 6.26 ns
register port                40 - 16 - 1.2 = 22.8 ns
macro read                   data about 6.7 ns after the rising edge (derated),
                             about 4.6 ns to a capture flop beside the macro
hold                         50 ps uncertainty, early derate 0.95 on cells and
                             nets, 0.9215 on clock-path cells, 0.90 on the macros
slew                         0.75 ns on data nets, 0.40 ns on clock nets
IR drop                      2% of 1.8 V = 36 mV on each rail at the typical corner
===========================  =====================================================

The port budgets are measured from the mean clock arrival at the registers,
as the specification states them, so the insertion delay cancels, apart from
a register's offset from the mean and the derate spread on its latency.

The aging grade is applied at every corner. It gives a late derate of
1.05 x 1.06 = 1.113 on all cells and 1.166 on the macros, and early derates of
0.95 on cells and nets, 0.9215 on clock-path cells and 0.90 on the macros.

Sizes
-----

SHEAR was set at the first synthesis of the whole RTL, to come nearest the
planned 36,000 cells. Cells are counted after synthesis at the slow corner,
with the nine macros, before scan and placement (run ``synth-sizing`` in
``runs/``):

=====  ======  =========================
SHEAR  cells   logic area (um2)
=====  ======  =========================
6      29,788  361,363
8      30,217  371,166
10     31,123  381,552
=====  ======  =========================

The shear range moves only the windows' selects and the lanes' taps. Even
SHEAR = 10 stays about 14% below the estimate, and it was chosen as the
setting nearest to it. Nothing was added to reach the estimate. The core
outline at 46% starting utilization follows from the frozen netlist and is
given at RTL freeze.

The RTL was frozen at commit 9435bcc, with SHEAR = 10. Synthesis of the
frozen RTL gives 31,318 cells. At 46% starting utilization and an aspect of
1.6:1 the die is 3252.20 x 2042.72 um (6,643,334 um2) and the core 3231.96 x
2020.96 um (6,531,662 um2), as measured on the routed layout of route-2 by the
outline script. After freeze an RTL change needs a reason from a report, a
review or a failing test, named in its commit. The outline stays as given. We
later let synthesis time with 5% more late derate as room for the layout.
That gave 31,932 cells for the same RTL (route-4), and the floorplan takes
the frozen core for it (46.0%).

Release 1.2: confidence floor
-----------------------------

Release 1.2 zeroes output words whose confidence is below a floor set in
TUNING[23:16], as the *Asansol-EPI interface*, Release 1.2, specifies. It is
made as a functional ECO on the routed database of release 1.1, whose RTL,
scripts and layout stay as they are. The ECO's patches and scripts are in the
tree of commit 0de9c58, and release 2.0 carries the floor in its RTL.

New registers
~~~~~~~~~~~~~

The floor follows the path of the other TUNING fields, eight bits wide at
every step, and adds 57 flops:

====================================  =======  ====  ========================================================
register                              clock    bits  loaded
====================================  =======  ====  ========================================================
u_regs.confidence_floor               reg_clk  8     on a write to TUNING, reset 0
u_regs.config_bus_confidence_floor    reg_clk  8     with the rest of the configuration bus
u_regs.pending_confidence_floor       clk      8     when the core takes the bus, reset 0
u_sequencer.applied_confidence_floor  clk      8     at a frame start, with the other applied fields, reset 0
u_regs.status_bus_confidence_floor    clk      8     with the rest of the status bus
u_regs.copy_confidence_floor          reg_clk  8     when the register side takes the status bus, reset 0
u_select.row_floor                    clk      8     when the output register loads a word
u_select.row_starts                   clk      1     when the output register loads a word, reset 1
====================================  =======  ====  ========================================================

The two buses stay without reset, like the rest of them, and their crossing
entries already match the new bits by name. Synthesis infers no clock gate
(the only gates are the instantiated ones of the datapath), so every load
condition above is a hold mux in front of its flop. The read path of the
register file gains bits 23:16 for TUNING and APPLIED_TUNING, and the ID
constant changes in bits 5:4.

Each reset works on the floor as on the other TUNING fields. A core reset
alone clears the pending and applied floor, and the configuration-needed flag
makes the register side send TUNING again, so the register value applies at
the first frame start after the reset. A register reset alone clears TUNING
and its copy, sends the reset values, and the core applies floor 0 at its
next frame start.

How a row keeps its floor
~~~~~~~~~~~~~~~~~~~~~~~~~

The floor is applied where the word enters the output register, after the
FIFO, so the compare and the zeroing sit in front of a flop and every output
still comes from one. The slot does not carry the floor. Instead the select
keeps it per row:

* The applied floor changes only when a row with a frame start starts.
* The first word of a row reaches the output register before the next row
  can start. The next row starts only after column 511 of this row has
  issued, and columns 2 to 511 each need one of the 16 output credits
  (OUT_FIFO_DEPTH), so at least 510 - 16 words of this row have been taken
  by then.
* So the first word of a row takes the applied floor, and ``row_floor`` keeps
  that value for the rest of the row. ``row_starts`` is set by a word with
  ``out_last`` and cleared by the next word.
* The last words of a row can leave after the next row has started (pixels
  510 and 511 are carried by the next row's columns 0 and 1). They take
  ``row_floor``, which still holds their own row's floor.

The word that the output register takes next is the FIFO head when the FIFO
holds a word and the division result otherwise. The compare looks at that
word, so it does not wait for ``out_ready``, which only decides whether the
register loads. For a division result the compare does not wait for the last
two confidence bits either. Those bits are below the floor's two low bits
exactly when the matching trial subtraction of the last step went negative
(the subtractions of 1, 2 and 3 times the divisor), so the quotient bits
that are already registered are compared early, and the three signs only
pass a mux that the floor's low bits select and one gate.

Timing
~~~~~~

On the sign-off parasitics of release 1.1 (signoff-4, slow corner) the
output register's inputs had 0.78 ns of slack from ``out_ready`` and 1.38 ns
from the last step of the division. The ECO copies the last step of the
division into the new cone, unsized and away from the old one, so its slack
is set again by the repair. The first trial, with the compare on the
confidence bits after the division, missed by 0.97 ns on the ECO's first
route and by 0.37 ns after repair. With the compare on the signs of the
trial subtractions the repair reached the figures of the run record eco-1.
The register file paths run at 40 ns (reg_clk) and have more than 17 ns to
spare, and its new clk flops (pending floor and status bus) load from a
register or a held bus.

Netlist difference
~~~~~~~~~~~~~~~~~~

Synthesis of the patched RTL with the script and margin of release 1.1 gives
31,729 cells (31,932 before). The same run on the frozen RTL reproduces
release 1.1's netlist exactly. It restructures the logic of most registers
even where their function is unchanged (6,894 of 9,519 register cones differ
in structure), so the ECO does not take the new netlist whole. It copies into
the routed database only the fan-in cones of the registers whose function
changes, which are the 57 new flops, ``out_data[15:0]``, and ``reg_rdata``
bits 4, 5 and 16 to 23 (the ECO's register list). Their inputs connect
to the existing registers, ports and macros of the same names. Gates of the
old cones that then drive nothing are removed and listed in the frozen
check's exceptions, and make holds that list to the ECO's own list of
removed cells. The eight inputs ``reg_wdata[23:16]``, unread in release 1.1,
get input buffers.

The equivalence check compares the ECO's netlist with the patched netlist
register by register, with ``scan_en`` held at 0, and the RTL check compares
it with the patched RTL. A register whose function changes but is left off
the list above shows there as a failing point.

Layout
~~~~~~

Release 1.1 has no spare cells, so the ECO adds cells and wires on met1 to
met4. Met5 keeps the power grid and the clock trunks, whose wires are routed
again only if the trunk report of the flow's ECO stage would fault them.
Utilization is 48.7%, and the new cells go into free sites next to the cells
they connect to, with fill taken out first and put back at the end:

* A new cell that reads a signal of release 1.1 or drives one of its
  registers starts at the mean place of those drivers and registers.
* A new register starts beside the existing registers that share its
  enable or select in the patched netlist (``cost_shift`` for
  ``confidence_floor``, ``out_data`` for ``row_floor``, and so on).
* The rest start at the mean place of their new neighbours.
* Every cell of release 1.1 is locked while the new cells are legalised and
  while the repairs run, and the repairs may not resize it.

New flops are scan flops. Each joins the scan chain right before the nearest
chained flop of its clock, so that no chain changes its last flop, and the
chain listing is written again for the scan shift check. Synchronizer flops
are on no chain and are never picked. Each new flop hangs on the leaf of its
clock with the nearest sink among the leaves that reach no clock gate, if the
leaf buffer can still drive the added pin and a spur to it within the load
that the clock plan sized it for (``drive_limits``). Where no leaf has that
room, the nearest leaf within a leaf's span takes the next larger leaf buffer
in its place, if the row has room for it. Resets come from the nearest net of
the reset tree that an existing register on the same reset net uses, so each
new flop stays in its own reset domain, and the scan enable from the nearest
net of its tree.

Only the new and touched nets are routed again, incrementally. The repair
stage then repairs slew, setup (to 0.30 ns, above the goal of 0.25 ns at
sign-off, where no path of release 1.1 is below that) and hold on what
changed, for up to five rounds, each followed by an incremental route.

The ECO has its own sign-off configuration with the limits of release 1.1, a
frozen check against the routed layout of release 1.1 (placement, pins, pin
order and outline kept), and the goals of release 1.1 (clock power at most
30 mW, power at most 189 mW, setup slack at least 0.25 ns).

Release 2.0: area derivative
----------------------------

Release 2.0 is the same engine in a smaller outline, for a chip that gives
the block a slot of at most 5.4 mm2. Its RTL carries release 1.2's function,
so the confidence floor of TUNING[23:16] is now part of the RTL rather than
an ECO patch, and the ID still reads version 2. The block also gains spare
cells, so that a later fix can be made by a change of metal alone. Releases
1.0 to 1.2 keep release 1's outline and build from their commits (2b64702,
fc7d3f8 and 0de9c58).

One RTL change comes with the fold. In release 1.2 the ``out_valid``
register also drove a gate of the floor logic and the output FIFO's
control, and its clock-to-output at ss rose from 5.015 to 5.378 ns (run
record release-1.2). ``out_valid`` now drives only its port, and the flow
control reads a copy register in the select, ``out_held``, that loads with
it.

Outline
~~~~~~~

We derive the outline from the macro rows rather than from a utilization.
The width is four macros side by side, with a 40 um channel at each edge and
between the two macros of each pair, and a centre column between the pairs.
The height is the two macro rows, their channels at the north and south
edges, and the band between them. Every edge snaps to the unithd site
(0.46 um) or row (2.72 um). The floorplan stage prints the figures below for
the netlist of the folded RTL, and release 1's are read from release 1.2's
layout.

Widths, from the west edge of the die:

=====================  =========  =========  ==========  ==========
element                from (um)  to (um)    width (um)  release 1
=====================  =========  =========  ==========  ==========
core margin            0          10.12      10.12       10.12
west edge channel      10.12      50.14      40.02       40.02
first macro column     50.14      733.24     683.10      683.10
pair gap               733.24     773.26     40.02       60.26
second macro column    773.26     1456.36    683.10      683.10
centre column          1456.36    1556.18    99.82       299.00
third macro column     1556.18    2239.28    683.10      683.10
pair gap               2239.28    2279.30    40.02       60.26
fourth macro column    2279.30    2962.40    683.10      683.10
east edge channel      2962.40    3002.42    40.02       40.02
core margin            3002.42    3012.54    10.12       10.12
core                   10.12      3002.42    2992.30     3231.96
die                    0          3012.54    3012.54     3252.20
=====================  =========  =========  ==========  ==========

The core is 6505 sites wide. The 10 um margin rounds up to 22 sites, and
each 40 um channel comes out at 40.02 um because the macro columns start on
a site. All of the 239.66 um saved in width comes out of the pair gaps and
the centre column.

Heights, from the south edge of the die:

=====================  =========  =========  ===========  ==========
element                from (um)  to (um)    height (um)  release 1
=====================  =========  =========  ===========  ==========
core margin            0          10.88      10.88        10.88
south channel          10.88      51.68      40.80        40.80
south macro row        51.68      468.22     416.54       416.54
band                   468.22     1321.92    853.70       1106.66
north macro row        1321.92    1738.46    416.54       416.54
north channel          1738.46    1778.88    40.42        40.42
core margin            1778.88    1789.76    10.88        10.88
core                   10.88      1778.88    1768.00      2020.96
die                    0          1789.76    1789.76      2042.72
=====================  =========  =========  ===========  ==========

The core is 650 rows high and the margin is 4 rows. The south row starts on
the first row boundary at least 40 um above the core edge, and the north row
starts on the last one that leaves 40 um above it. The macro height is not a
whole number of rows, so the two channels come out at 40.80 and 40.42 um.
The band is therefore the core height less 913.08 um of macro rows and
channels and 1.22 um of snapping. At 853.70 um it is 23% lower than release
1's band and takes all of the 252.96 um saved in height.

==========================  ========================  ========================
figure                      release 2.0               release 1
==========================  ========================  ========================
die                         3012.54 x 1789.76 um      3252.20 x 2042.72 um
die area                    5,391,724 um2             6,643,334 um2
core area                   5,290,386 um2             6,531,662 um2
aspect (width to height)    1.683                     1.592
utilization at floorplan    56.8%                     46.0%
==========================  ========================  ========================

The die is 8,276 um2 (0.15%) under the specification's goal of
5,400,000 um2 and 19% smaller than release 1's. One row more would give
5,399,918 um2, 82 um2 under the goal, and two rows more would exceed it. The
aspect lies inside the target of 1.6 to 1.9. The utilization counts
446,507 um2 of cells, every flop at its scan twin, and 2,560,846 um2 of
macros. The spare cells add about 9,000 um2 and bring it to about 57.0%.

Macro arrangement
~~~~~~~~~~~~~~~~~

The arrangement follows the data flow. Input words enter at the west pins,
and the input register sends them along the north and south edge channels to
the write ports of the five line buffers. Each line buffer holds two views
(LB4 holds view 8 alone) and feeds their windows from its read port. The
nine windows send three taps to each of the four lanes over the crossbar,
each lane passes its costs to its own aggregate and cost slice (CS0 to CS3),
and the select takes the four box sums and sends the depth word out at the
east pins. So the line buffers hold the west half of the rows, the cost
slices the east half, and the windows, the crossbar and the lanes fill the
band between them. As in release 1, each macro is turned so that the face
its logic reads from looks into the band, which mirrors the north line
buffers and the south cost slices (MX, written FS in DEF).

Eight macros fill the two rows, and the ninth goes into the band or takes a
place in a row. The floorplan script places either of two candidates, chosen
by ``macro_arrangement``::

    band                               row
    LB0  LB1  |  CS0  CS1              LB0  LB1  |  LB2  CS0
    LB2                                                  CS1
    LB3  LB4  |  CS2  CS3              LB3  LB4  |  CS2  CS3

===========  ===============================  ===============================
macro        band                             row
===========  ===============================  ===============================
LB0, LB1     north row, first and second      same
             columns, MX
LB2          band, first column, R0           north row, third column, MX
CS0          north row, third column, R0      north row, fourth column, R0
CS1          north row, fourth column, R0     band, fourth column, R0
LB3, LB4     south row, first and second      same
             columns, R0
CS2, CS3     south row, third and fourth      same
             columns, MX
===========  ===============================  ===============================

A macro in the band sits at 685.44 um, on the row boundary just below the
middle of the core.

The band candidate keeps release 1's arrangement, with LB2 at the west end
of the band between LB0 and LB3. Its read face looks north, so windows 4 and
5 sit above it next to windows 0 and 1 under LB0. The strips above and below
LB2 are 219.94 and 217.22 um between the macro faces, and 195.94 and 193.22
um of rows once the 12 um row halo is taken off at each face, against 324
and 318 um in release 1. Windows 0, 1, 4 and 5 send about 470 nets east
through the north strip, and the crossbar has to spread east toward the
aggregates.

The row candidate moves LB2 into the north row's third place, east of the
centre column, where it reads downward like LB0 and LB1. CS0 moves one place
east, and CS1 goes to the east end of the band, where the logic is sparse
(in release 1 it held the select and the output register). The band is then
free of macros from the west channel to the centre column, at its full
853.70 um, for the windows and the crossbar. In return the line-buffer write
bus has to reach past the centre column to LB2, and windows 4 and 5 sit
about 1,500 um further east than in the band candidate.

Both candidates go through placement and global route on this outline. A
candidate must leave no gcell edge over capacity. Between candidates that
pass, the overflow, the congestion picture and the worst setup slack at ss
after the global-route repair decide, and only then is the outline fixed.

Choice
^^^^^^

Both candidates reached global route with no gcell edge over capacity. The
band candidate kept +0.36 ns of setup slack against +0.30 ns, a write bus of
63.6 mm half perimeter against 75.6 mm and 120 hold buffers against 139.
With the row candidate the band's west part stayed nearly empty instead of
taking the windows, so moving LB2 bought no room that the placer used. We
kept the band candidate (run record outline-trials).

Channels
~~~~~~~~

Every macro face keeps 40 um of channel, to the core edge on the outer
faces and to its neighbour across each pair gap, where the address pins of
the two faces (met3) look at each other. The rows stop 12 um short of every
macro (``macro_row_halo``), so that the gcells against a face are left to
its pins' escapes. The power grid and the west and east pin stretches keep the
5 um macro halo. That leaves these widths of rows:

======================  ============  ==============
channel                 width (um)    rows (um)
======================  ============  ==============
west and east edge      40.02         28.02
south edge              40.80         28.80
north edge              40.42         28.42
pair gap                40.02         16.02
centre column           99.82         75.82
======================  ============  ==============

In release 1 the pair gaps were 60.26 um wide with 36.26 um of rows.

Pins
~~~~

Every edge keeps release 1's pins and their order along it. The order and
release 1's positions are read from ``flow/release1_pins.txt``, which is
generated from the pin map of release 1.2's routed layout.

=====  =================================  =====  ========  ====================  ====================
edge   pins                               layer  step      release 1 (um)        release 2.0 (um)
=====  =================================  =====  ========  ====================  ====================
north  77 (76 register-port pins and      met2   2.30 um   1482.81 to 1770.31    1377.47 to 1635.53
       ``reg_clk``)
south  20 (scan, ``rst_n`` and ``clk``)   met2   2.30 um   1482.81 to 1770.31    1462.11 to 1549.97
west   39 (``in_*``)                      met3   2.04 um   799.34 to 1505.18     1107.38 to 1308.66
east   19 (``out_*``)                     met3   2.04 um   1195.10 to 1254.26    865.98 to 925.14
=====  =================================  =====  ========  ====================  ====================

Pins sit on routing tracks, at least five met2 tracks (2.30 um) or three
met3 tracks (2.04 um) apart. Each gap between neighbours keeps its release 1
size where the stretch allows and all gaps on that side shrink evenly where
it does not, and every gap is rounded down to whole tracks so that a group
never outgrows its stretch. The east group is centred on the band, inside
473.22 to 1316.92 um (5 um from the row faces), and keeps release 1's gaps.
The west group faces the strip above LB2 (1106.98 to 1316.92 um), with its
gaps shrunk to fit. On the first layout it faced LB2, which drew the input
registers into the 28 um of rows beside LB2, and their leaf buffer could
only be placed 440 um away (167 ps of clock slew at tt, run record
outline-trials). ``reg_clk`` and ``clk`` stay at the middle of their edges,
1506.27 um, and the north and south groups are laid out from them.

The north group has 54 pins west of ``reg_clk``, which need 124 um at the
2.30 um step, and the centre column leaves only 50 um on each side of the
middle. The north stretch therefore reaches 80 um over LB1 and CS0
(1376.36 to 1636.18 um), and its wires run in the north edge channel to the
centre column (*Asansol-EPI design review*, row A-4). Release 1's gaps of
143.52 um west of ``reg_clk`` and 143.98 um east of it shrink to fit. The
south group needs only 43.7 um and stays inside the centre column, between
the halos of LB4 and CS2 (1461.36 to 1551.18 um), off their write faces.
Release 1 had ``clk`` 0.92 um from ``scan_out[1]`` and 1.38 um from
``scan_out[3]``, and these now get a full step.

Power grid
~~~~~~~~~~

The grid keeps release 1's structure: met1 rails, met4 straps of 3.2 um at
a 27.6 um pitch for each net running north to south, a supply pin where each
met4 strap meets the north and south edges, met5 straps of 1.6 um at
27.2 um running east to west over the macros to their met4 rings, and the
macros' own grids. The supply enters at the north and south edges only, so
the current of the band reaches the pins on the met4 straps that pass
between the macros of each row.

There is less room for them. The gaps in a macro row add up to 259.90 um,
against 499.56 um in release 1:

======================  ==========  ================  ==========  ================
gap                     width (um)  straps per net    release 1   straps per net,
                                                      (um)        release 1
======================  ==========  ================  ==========  ================
west edge channel       40.02       1                 40.02       1
first pair gap          40.02       1                 60.26       2
centre column           99.82       3                 299.00      10
second pair gap         40.02       1                 60.26       2
east edge channel       40.02       1                 40.02       1
total                   259.90      7                 499.56      16
======================  ==========  ================  ==========  ================

The counts are the straps of the regular pitch that the grid generator
keeps in the gaps, clear of the macros' halos. It adds one more strap in a
pair gap for each net, so 8 straps of each net cross each macro row against
17 in release 1, and each carries roughly twice the current of a release 1
strap.

``make ir-estimate`` computes the static drop of the placed design at the
189 mW power goal, with each SRAM at 12.6 mW and each net fed at its supply
pins as sign-off feeds it. On release 1.1's placement it read 1.18% against
sign-off's 1.17%. On the placed band candidate it read 1.75% on vccd1 and
1.81% on vssd1, too close to the 2% per rail for an estimate. So every gap
and edge channel gets one more met4 strap of each net, midway between the
regular straps (10 in all), and these are cut back 30 um past the rows so
that the band keeps its met4 tracks. The estimate then reads 1.34% and
1.37%. Full-height straps gave 1.31% but left 6 gcell edges over capacity
after overflow relief, so they were not kept. Sign-off's ir check judges
the routed layout.

Clock structure
~~~~~~~~~~~~~~~

The trees are built by the method of release 1.1 (Clock structure above),
with the same settings, and planned again from the placed pins of the new
outline. The shorter die shortens the trunk but should not change its
shape.

The ``clk`` pin at the south middle lies about 895 um from the die centre,
against 1,021 um in release 1. In release 1 the top branch point, at the
centroid of the clock pins, lay north of the centre, and the feed measured
1157 um. A feed between 600 and 1,200 um needs two segments, and the rule
of an even number of inverters makes it three, as in release 1, as long as
every level above the regions keeps one segment.

For pins spread evenly over the core, the four levels of halves give these
blocks and distances from a branch point to its children:

=====  ==========  ============  ============  ============  ============
level  cut across  block (um)    child offset  release 1     release 1
                                 (um)          block (um)    offset (um)
=====  ==========  ============  ============  ============  ============
1      width       1496 x 1768   748           1616 x 2021   808
2      height      1496 x 884    442           1616 x 1010   505
3      width       748 x 884     374           808 x 1010    404
4      height      748 x 442     221           808 x 505     253
=====  ==========  ============  ============  ============  ============

The eighths then give regions of about 187 x 221 um (202 x 253 um in
release 1). A branch's driver sits a quarter of the way toward its child,
so the first level's segment is about 560 um (606 um by the same estimate
for release 1), inside the 600 um budget, and the lower levels are shorter
still. The tree should therefore keep its levels and its count of
inverters, with every segment shorter. Trunks stay on met4 and met5 at twice
the minimum width and spacing, on the met5 tracks between the 130 straps.

The local skew target of 0.40 ns at ss, which releases 1.1 and 1.2 missed at
0.463 ns, read 0.466 ns on the first layout of this outline. Its worst pairs
join registers a few microns apart whose taps sit on the two halves of the
trunk. The balance works on the placement estimate, and the repairs and the
route that follow spread the taps again. We tried to balance the taps once
more in the ECO stage on the flow's extraction, whose tap arrivals follow
sign-off's with a slope of 0.64. That reached 0.305 to 0.335 ns on an early
layout but went wrong on the final grid, where a few taps came out late, and
a trim on the taps' mean arrivals gained only 0.002 ns. The trees therefore
keep release 1.1's two balance rounds, and the final layout reads 0.403 ns,
so the target stays missed by 0.003 ns (run record skew-trials).

Spare cells
~~~~~~~~~~~

Groups of spare cells are placed over the standard-cell area on a square
grid of 190 um, 10 um under the 200 um pitch because a grid point may move
up to 60 um to reach a row. The edge channels and pair gaps are narrower
than the grid, so fill groups are added wherever a row point, sampled every
10 um, lies more than 145 um from a group. That gives 140 groups (106 on
the grid and 34 filling), every row point within 141.2 um of a group and no
group more than 192.2 um from its nearest neighbour. Each group holds two
two-input NAND gates, two NOR gates, two inverters, a buffer, an a22o
(AND-OR), a mux2 and one scan flop (sdfxtp_1), with a conb_1 whose low
output ties every input. The outputs are left open. The 1,540 cells take
10,860 um2, which the utilization counts (57.1% at the scan swap).

The cells are named ``spare_*``. They sit on no scan chain and are kept
from the repairs and from buffer removal. The spare flop's clock pin is
tied as well. About 100 flops on clock leaves would cost about 0.7 mW
(about 6.5 uW each), against about 0.2 mW of headroom on the 189 mW power
goal (*Asansol-EPI design review*, row A-6). A metal-only change that needs
a flop joins a spare flop's clock pin to the nearest ungated leaf buffer of
``clk`` (or of ``reg_clk`` for the register port). A leaf buffer is sized
for its own load, so the change must check that leaf's slew and the skew it
adds with the spur, and a group far from a leaf may need a closer one. A
spare flop put to use stays off the scan chains. One flop a group covers a
change of a few registers near any logic; a change of the size of release
1.2's floor (57 registers) would draw groups from far away and is not
planned for.

A metal-only change uses the group nearest the logic it changes. For each
spare cell it needs, the input is lifted off the tie net and wired to its
new driver, the output is wired to the pins it must drive, and the nets it
replaces are cut at those pins. No cell is added or moved, so only met1 to
met4 and their vias change and the base layers stay as they are. For
example, a signal of the wrong polarity at one register is fixed by joining
it to a spare inverter's input and the inverter's output to that register's
pin.

Targets
~~~~~~~

The outline is release 2.0's own target and replaces release 1's 46%
starting utilization for this derivative: the slot leaves no core of 46%
for 3.0 mm2 of cells and macros, so the floorplan check holds 57% +- 2%
(*Asansol-EPI design review*, row A-2). Every other limit of release 1.x
holds: the clock and its uncertainty, the aging
derates, the slews, the port budgets, the trunks on met4 and met5 at twice
the width, met5 for power and trunks only, the static IR drop of 2% per
rail, DRC and LVS. The port budgets, the macro read, the trunk segment
budget and the row latency do not depend on the outline. Release 2.0 adds
the die goal and keeps release 1.1's goals:

=================================  ======================================  =====================
target                             release 2.0                             release 1.2
=================================  ======================================  =====================
die                                at most 5,400,000 um2, 1.6:1 to 1.9:1,  6,643,334 um2
                                   whole rows and sites
setup slack at ss                  at least +0.25 ns                       +0.438 ns (signoff-5)
power (estimate)                   at most 189 mW                          188.8 mW (signoff-5)
clock power (estimate)             at most 30 mW                           29.1 mW (signoff-5)
local skew at ss, measured again   at most 0.40 ns                         0.463 ns (release-1.2)
row latency                        at most 36 cycles                       33 cycles (signoff-5)
throughput                         at most 4000 cycles a kpixel            4000 (signoff-5)
=================================  ======================================  =====================

Release 2.1: FLOOR_HIT in metal alone
-------------------------------------

Release 2.1 adds STATUS bit 2, FLOOR_HIT, read to clear, and raises the ID
to version 3 (0x4550493A), as the *Asansol-EPI interface*, Release 2.1,
specifies. It is made as a change of metal alone on release 2.0's routed
database, so that a chip built on release 2.0's base layers takes it with
new masks from mcon to met3. The main branch keeps release 2.0's RTL, model,
bench, four-state bench and flow as they are, and make still rebuilds
release 2.0's database with the DEF and GDS of signoff-7. The RTL, model,
bench and four-state changes are patches in ``eco/`` that make applies to a
copy under ``build/eco2/src``, and the change has its own sign-off
configuration, ``signoff/asansol_epi_eco2.toml``.

The patch
~~~~~~~~~

Three registers carry a hit from the output register to the host:

==========================  =======  ========================================================
register                    clock    next state
==========================  =======  ========================================================
``floor_hit``               clk      0 in core reset, else 1 when a zeroed word enters the
                                     output register (``word_zeroed``), else 0 at a status
                                     load, else held
``status_bus_floor_hit``    clk      ``floor_hit`` at a status load, else held; no reset
``copy_floor_hit``          reg_clk  0 in register reset, else 1 when the register side takes
                                     a bus whose bit is 1, else 0 when a STATUS read is
                                     acknowledged, else held
==========================  =======  ========================================================

``word_zeroed`` is ``out_load && word_below`` of the select, the cycle in
which the output register takes a word that the floor zeroes. A hit in the
cycle of a status load sets ``floor_hit`` again after the load has taken the
old value, and a bus taken in the cycle of a STATUS read sets
``copy_floor_hit`` after the read has returned the old value, so no hit is
lost between a hand-over and a clear. The bus bit has no reset, like the
rest of the held status bus, so that a core reset between a status load and
the register side's take cannot leave a copy that mixes two loads. The
spare flop (sdfxtp_1) has no reset pin, so the other two bits clear
synchronously from their domain's synchronized reset. The reset
synchronizers hold that reset low for two edges after the pin rises, and
both clocks run during reset, so the clear always lands.

STATUS bit 2 reads ``copy_floor_hit``, and bit 4 of the ID word becomes 1.
Both are read data terms ORed into ``reg_rdata``, whose other terms are
unchanged.

Mapping onto spare cells
~~~~~~~~~~~~~~~~~~~~~~~~

Each group holds two nand2_1, two nor2_1, two inv_2, a buf_2, an a22o_1, a
mux2_1 and an sdfxtp_1 on a conb_1 tie. The three bits map as follows, with
every spare input that the function does not use left on its tie:

* ``floor_hit``: a22o (out_load & word_below | hit & !status_load), mux2
  with its A0 on the tie as the synchronous clear (reset ? next : 0), and the
  flop.
* ``status_bus_floor_hit``: mux2 (status_load ? hit : bus) and the flop.
* ``copy_floor_hit``: nor2 (read_access & word == STATUS, from the inverted
  terms), an inverter for its complement, a22o (take & bus | copy &
  !status_read), the mux2 clear and the flop.
* STATUS bit 2: a nand2 (status_read & copy, inverted) and an a22o used as
  an AND gate on one input of the NAND gate that drives ``reg_rdata[2]``,
  since NAND(a, b, c & !t) = NAND(a, b, c) | t.
* ID bit 4: a mux2 used as an AND gate with the inverted ID read on one
  input of the NAND gate that drives ``reg_rdata[4]``.

The NAND gates' output nets run on met4, so the new terms enter at one of
their inputs, chosen among the inputs whose nets have no wire on met4 as the
one whose driver lies nearest a free cell of the kind needed. No logic tool computes such a patch, and the synthesized
names of release 2.0 are not the patched synthesis's. So the ECO stage
finds the tapped signals by function: ``eco/find_nets.py`` simulates release
2.0's routed netlist and the patched synthesis on the same 32,768 random
register and port states and lists every net whose values equal the wanted
signal (status load, status take, read access, word == STATUS, ID read,
out_load, and word_below wherever out_load is 1), with its polarity. The
stage then takes, for each signal, the nearest net of the wanted polarity
that has no wire on met4, or one of the other polarity through a spare
inverter. The equivalence checks of sign-off prove the result.

Clock leaves and groups
~~~~~~~~~~~~~~~~~~~~~~~

A new flop's clock pin joins an ungated leaf of its clock. Leaf buffers
cannot be resized in metal, so the stage takes the leaves in order of their
distance from the logic that the flop serves (the output register for
``floor_hit``, the status bus for its bus bit, ``reg_rdata[2]`` for the copy)
and keeps the first whose routed load at ss, plus the flop's clock pin
(1.66 fF) and the spur at 0.215 fF/um to the nearest free flop, stays within
the clock plan's drive limit for the leaf's size (clkbuf_4 28 fF, clkbuf_8
50 fF, clkbuf_16 83 fF). The group is then the one nearest that leaf, and
the data nets cover any further distance. Leaves with wire on met4 are
passed over. The stage prints each leaf's load before and after:

======================  ===========  =================  ==================  ============  =======
flop                    group        leaf               before (routed)     after         limit
======================  ===========  =================  ==================  ============  =======
``floor_hit``           spare_24_8   clk, clkbuf_8      37.6 fF             44.7 fF       50 fF
``status_bus_...``      spare_14_16  clk, clkbuf_16     54.7 fF             64.2 fF       83 fF
``copy_floor_hit``      spare_14_18  reg_clk, clkbuf_8  41.7 fF             47.7 fF       50 fF
======================  ===========  =================  ==================  ============  =======

Three nearer clk leaves were passed over for ``floor_hit`` (their loads with
the spur would be 44 to 66 fF on clkbuf_4 and clkbuf_8), and two reg_clk
leaves for the copy. The figures are those of the flow's extraction of the
ECO's layout; the sign-off clock checks judge the result.

Long nets and repeaters
~~~~~~~~~~~~~~~~~~~~~~~

``floor_hit`` sits by the output register at the east edge, and the status
bus in the register file at the north edge, about 1.6 mm apart. Two nets
cross that distance: the status load to the hit bit's clear term, and the
hit bit to the bus bit. Both start early in the cycle (at a flop), so the
hit bit is placed by the late signals, word_below and out_load. A spare
cell (of the smallest drive) or a tapped driver farther than 100 um or 60 um
from its loads goes through a buffer first. A long net then steps from group
to group, each step to a free buffer, or else a pair of inverters, within
300 um (Manhattan) that brings it nearer its end and keeps near the straight
line, so that a buf_2 drives at most about 65 fF of met2 and met3 with its
slew inside 0.75 ns at ss. On the 190 um grid the steps come out at 189 to
239 um between group centres, one group a step, and where the groups leave a
wider gap the step is as short as the gap allows. The status load takes the
inverted node inside the inverter pair that buffers its tap for the bus bit.
In all the change uses 45 spare cells in 14 groups, which
``eco/used_spares.txt`` lists: 3 flops, 3 a22o, 4 mux2, 1 nor2, 1 nand2, 19
inverters and 14 buffers. The sign-off slew check at ss covers every stage.

Routes and masks
~~~~~~~~~~~~~~~~

The stage cuts every replaced connection at its pin and destroys the wires
of every net whose pins changed (new nets, tapped nets, tie nets of the used
groups, the three leaves), and no net with wire on met4 is among them. A
routing session then reads the joined layout from its DEF, makes every
other net a special net whose shapes are its wires, vias and patches, so
that the router can neither move nor reroute it, and routes the changed
nets on met1 to met3, with antennas cured by metal alone. The routes go back
into the joined DEF, and the final stage reads that, checks routing and
antennas, extracts and writes the views.

So the masks from via3 up and the base layers keep release 2.0's drawing,
and mcon, met1, via, met2, via2 and met3 change. ``make eco-mask-diff``
compares the two GDS files layer by layer and fails if a held layer or a
cell differs. If the routes held to met3 had failed three times, the change
would have used met4, with the record saying why; they did not.

Checks
~~~~~~

* Sign-off of ``asansol_epi_eco2``: every limit of release 2.0, release
  1.1's goals (setup at least +0.25 ns, power at most 189 mW, clock power at
  most 30 mW), and the ECO's own goals of no cell added, removed, moved or
  resized. Its [frozen] table holds base layers, pins, pin order and outline
  against release 2.0's final DEF, with met4, via3, met5 and via4 as
  unchanged layers. Equivalence compares the ECO's netlist with the patched
  synthesis and with the patched RTL.
* The new flops' output nets take the patched RTL's register names, so the
  bus bit falls under the status bus's qualified crossing, and the crossings
  check runs with the constraints read again after the clock pins are joined.
* The floorplan check, given the list of used spares, holds the layout to
  it and still fails on a used spare that is not listed. The used flops stay
  off the scan chains, and the scan shift through all eight chains and the
  four-state runs of the patched RTL and the ECO's routed netlist run on the
  changed layout.
* The patched bench adds FLOOR_HIT runs written from the interface by an
  engineer other than the patch's author, and the mutants run on the
  patched RTL.
* The local skew, open at 0.403 ns, is measured again with the new spurs on
  the ECO's sign-off parasitics, and ``make eco-clock-checks`` fails if it
  exceeds release 2.0's 0.403 ns.

Builds
~~~~~~

At release 2.1's commit, ``make`` builds release 2.0, and ``make eco-final``
then the ECO from its final database. ``make signoff`` runs both sign-offs and the own checks of
both layouts, and ``make handoff`` collects release 2.1's views. Releases
are named by commit in the README.

Release 2.2: the status sender waits after a core reset
-------------------------------------------------------

Release 2.1's bench found a fault that every release since 1.0 carries. The
status handshake is a loop: the request, two reg_clk synchronizer flops, the
acknowledge, and two clk synchronizer flops that reset to 1. A core reset of
one to three clk cycles is shorter than a reg_clk cycle, so the register side
can miss the request's drop. Then three transitions travel round the loop
instead of one, every later bus is taken less than two reg_clk cycles after
its load, inside the copy flops' setup window, and the state lasts until a
core reset of at least 160 ns. Release 2.2 mends the sender, again in metal
alone, on release 2.1's routed database. The *Asansol-EPI interface*,
Release 2.2, gives what the host sees.

The patch
~~~~~~~~~

After every core reset the sender holds the synchronized acknowledge at its
reset value 1 for 16 clk cycles. Both the request's next state
(``!status_acknowledge_seen``) and the status load (``!status_request &&
!status_acknowledge_seen``) read that net, so the hold keeps the request low
and the bus, with the core's hit bit, unloaded, and the status-load net keeps
its driver. Two registers, in clk, make the wait:

=================  ======================================================================
register           next state
=================  ======================================================================
``wait_count``     0 while ``rst_n`` is low, else ``wait_count + 1`` (4 bits, wrapping)
``wait_done``      0 while ``rst_n`` is low, else 1 once ``wait_count`` is 15, then held
=================  ======================================================================

``status_acknowledge_seen = status_acknowledge_synced || !wait_done``, where
``status_acknowledge_synced`` is the synchronizer's output. The spare flops
have no reset pin, so both registers load 0 synchronously. A core reset
reaches the logic through ``epi_reset_sync``, which samples the pin as data,
so ``rst_n`` inside the block is low on at least one clk edge and the load
always lands. The low bits keep counting after the wait, so nothing needs to
run back from the wait bit to bit 0, and ``wait_done`` stays 1 until the next
core reset. The patch writes the counter in exactly this encoding, so that
sign-off's equivalence matches the ECO's flops register by register.

The count
~~~~~~~~~

The request flop clears asynchronously, so the core drops the request just
after the clock edge on which it enters reset, and the counter loads on the
next edge. With every first synchronizer stage allowed to take a change one edge late, the
register side's last possible acknowledge rise comes on its third reg_clk
edge after the drop, and the core's second synchronizer flop shows it at the
latest on the third clk edge after that. The sender first reads the real
acknowledge on the 17th clk edge after the core leaves reset, which with the
shortest reset (one clk edge) is the 18th edge after the drop. So the wait
holds for a reg_clk period T when 3 T + 3 clk periods < 18 clk periods, that
is T < 5 clk periods (60.6 ns). The interface states 60 ns (16.7 MHz) as the
longest reg_clk period, jitter included, with 1.8 ns of margin at the
shortest reset. The margin is that of the model: a real first stage is late
only when a change lands near its edge, so in silicon the last acknowledge
rise comes about one reg_clk period earlier. At the nominal 40 ns the last rise
shows by 156 ns and the acknowledge has fallen and crossed back by 196 ns,
inside the 218 ns, so the first load comes exactly on the 17th edge. With
synchronizers that never sample late the same wait covers T < 8 clk periods
(97 ns), and a count of 12 would pass the sweeps at 40 ns. The late-sampling
model of the bench is there to tell the two apart.

The configuration handshake needs no wait. A register reset drops its
request, and the core's last acknowledge change comes at most four clk edges
later (48.5 ns, with late sampling). The register side's acknowledge
synchronizer resets to 1 and first samples the real acknowledge on the second
reg_clk edge after the drop (80 ns at 40 ns), so it never reads a stale low
acknowledge for any reg_clk period above 24.2 ns. A core reset alone leaves
the register side's request and bus as they are, and the core takes the bus
again after its reset, within four clk edges of seeing the request.

In scan mode the reset synchronizer is bypassed, and a reset with clk stopped
does not load the counter. The first functional core reset with clk running
loads it, as it does every other synchronous-clear bit of the change.

Mapping onto spare cells
~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.1 used the flops, buffers and most inverter pairs of the groups
beside the register file, so the counter is a ripple over free groups, one
bit in each:

* Bit 0: an inverter (!bit), an a22o as an AND gate with the core reset
  (reset & !bit), the flop, and the group's buffer to drive the bit as the
  carry into bit 1.
* Bits 1 to 3: an inverter (!bit), a mux2 as the exclusive-OR (carry ? !bit
  : bit), an a22o as the AND with the core reset, the flop, a nand2 and an
  inverter for the carry out (bit & carry), which the inverter drives to the
  next group.
* Wait bit: an a22o (done & reset | carry & reset) and the flop.
* Hold: the mux2 of the wait bit's group, with the wait bit on its select,
  the synchronizer's second flop on A1, and the group's tie cell's high
  output on A0, so it gives 1 during the wait. Its output takes the
  synchronizer's old net with its two loads.

Each group takes the core reset from the nearest net of the core reset tree
that has no wire on met4, and no net that release 2.1 routed is tapped.

Groups and clock leaves
~~~~~~~~~~~~~~~~~~~~~~~

A counter flop needs an ungated clk leaf, with no wire on met4, that clocks
flops alone and has room for it within 100 um of its clock pin, so that the
new flop sees the clock when its neighbours do. A tap that feeds clock gates
reaches its sinks one cell early: on such taps bits 2 and 3 saw the clock
0.5 ns before their neighbours and raised the local skew to 0.645 ns (run
record eco-3).
Many leaves near the register file are full, and the free groups along the
north edge have no leaf within reach (the first trial of run record eco-3
stopped there). The stage puts the wait bit and the hold in the free group
nearest the synchronizer that has such a leaf. It then considers the free
groups within 900 um of that group that have one, and takes the four for
bits 0 to 3 whose chain into the wait bit's group is shortest. Each flop then takes the leaf nearest its clock pin
whose routed load at ss, plus the flop's pin and the spur, stays within the
clock plan's limit for the leaf's size. The stage prints each leaf's load
before and after, and the final stage prints the routed load:

==========  ===========  ========  =========  =====================  ========  ========  ======
bit         group        hop (um)  reset tap  leaf                   before    after     limit
==========  ===========  ========  =========  =====================  ========  ========  ======
0           spare_11_13  189       ..._148    clkbuf_8, 49 um spur   33.9 fF   45.6 fF   50 fF
1           spare_13_13  596       ..._257    clkbuf_4, 6 um spur    15.1 fF   18.8 fF   28 fF
2           spare_18_12  190       ..._301    clkbuf_8, 12 um spur   38.6 fF   44.5 fF   50 fF
3           spare_16_12  637       ..._255    clkbuf_16, 31 um spur  52.6 fF   63.1 fF   83 fF
wait, hold  spare_16_18  45        ..._278    clkbuf_4, 3 um spur    22.5 fF   25.9 fF   28 fF
==========  ===========  ========  =========  =====================  ========  ========  ======

The hop of each bit is the distance between group centres to the next group
up the chain (the synchronizer for the wait bit). Two carries cross long
gaps through repeaters. The carry from bit 1 to bit 2 goes east along the
core rows through the buffers of spare_14_12 and spare_16_12, in routed
steps of 229, 209 and 208 um. The carry from bit 3 to the wait bit crosses
637 um, from the core rows below the north macros up the channel between
them, through the buffer of spare_14_14 and the inverter pair of
spare_14_16, in routed steps of 303, 200 and 267 um. The 303 um step is 3 um
over the 300 um rule, because the stage lengthens a step where the groups
leave a gap; at ss its slew is 0.409 ns in the flow, the worst of all the
new nets. Groups nearer the register file lack a free flop, an inverter pair
or a leaf of flops with room.

Two groups serve both changes. In spare_16_18 release 2.1 used the buffer
and the inverter pair, and release 2.2 uses the flop, a22o, mux2 and the tie
cell's high output. In spare_14_16 release 2.1 used the flop, mux2 and
buffer, and release 2.2 uses the inverter pair.

In all the change uses 30 spare cells in 8 groups (5 flops, 5 a22o, 4 mux2,
3 nand2 and 7 inverters as logic, 4 buffers and 2 inverters as repeaters)
and the high output of one tie cell, listed with release 2.1's 45 in
``eco/used_spares.txt``. No cell
is added, removed, moved or resized.

Routes and masks
~~~~~~~~~~~~~~~~

The routes follow release 2.1's rule: every net that the change leaves alone
is held as special wiring and the 50 changed nets are routed on met1 to
met3. Two of release 2.1's nets are among them: the tie nets of spare_16_18
and spare_14_16, whose groups both changes use, since a spare input that is
now driven leaves its tie net. None of release 2.1's other 71 nets changes.
The final stage lists every changed net's routed length and worst pin slew
at ss, fails if a chosen leaf's routed load exceeds its limit, and finds no
antenna violation. The worst path through the held acknowledge net has
+2.66 ns of setup slack at ss (into release 2.1's hit bit across its 1.6 mm
net) and +0.38 ns of hold slack, and the counter's own paths at least
+4.6 ns and +0.30 ns (flow timing of the final layout). The masks from via3 up and the base layers stay those of release 2.0,
and ``make eco-mask-diff`` compares release 2.2 with release 2.0 and with
release 2.1.

Checks
~~~~~~

* Sign-off of ``asansol_epi_eco2``, unchanged: the locked limits, release
  2.0's goals, [frozen] against release 2.0's final DEF and no cell added,
  removed, moved or resized. Its equivalence checks compare the ECO's
  netlist with the patched synthesis and the patched RTL, register by
  register.
* Assertions in the patched RTL on every take of each held bus, status and
  configuration: the bus has not changed at the last two edges of the
  taking clock, which is the premise of the qualified crossings. They fail
  on release 2.1's RTL under a short core reset.
* The bench sweeps a core reset of 1 to 16 clk cycles ending at every clk
  cycle of a status handshake, alone and with a register reset, a core reset
  in each cycle of the wait, an access in the first cycle after it, and short
  register resets at each phase of a configuration transfer, at 40 ns and
  at the slowest reg_clk that the interface states.
* Sign-off's bench may not reach inside the design, so the late-sampling
  synchronizer runs as our own check, ``make eco-late-sync``: the bench's
  runs with a model of ``epi_sync`` whose first stage takes a changing input
  one edge late at random. A run 10% slower than the stated reg_clk is seen
  to fail once on a take assertion.
* The floorplan check learns the new used spares, the used flops stay off
  the scan chains, and the scan shift and four-state runs use the changed
  layout. The local skew is measured again and held to release 2.0's
  0.403 ns.

Builds
~~~~~~

At commit 67669e3, ``make eco-hit`` builds release 2.1's layout from
release 2.0's final database under ``build/eco2/hit``, and ``make eco-final`` release 2.2's from
that. ``make signoff`` signs off release 2.0 and release 2.2 and runs the
own checks of both, and ``make handoff`` collects release 2.2's views.
Release 2.1 builds from its commit.

Release 2.3: configuration and decode after a discarded first set
-----------------------------------------------------------------

Release 2.3 mends two faults of the RTL that every earlier release has, and
bounds the handshake legs that the interface's status figures rest on. All
three change the layout, so release 2.3 is laid out afresh by the flow of
release 2.0, with its outline, pins, power grid, clock plan and spare cells,
from the RTL of release 2.2 with the two mends. The metal changes of releases
2.1 and 2.2 are then part of the RTL, and no mask is shared with release 2.2.

Configuration after a discarded set
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A discarded set that began in order takes a row index. When that index was
0, earlier releases advanced the index and applied nothing, so the pending
configuration waited for the next row with index 0. After a core reset or at
power-up the pending configuration is the one that crossed after the reset,
and the applied one the reset values, so a first set that the order check
discarded left the block on K 2, COST_SHIFT 4, no floor and 384 rows for a
whole frame.

The sequencer now keeps one more flag, ``frame_due``. A discarded set that
takes index 0 (also through a RESTART) sets it and takes its next index from
the pending FRAME_ROWS. The next row to start applies the pending
configuration when ``frame_due`` or a frame start is present, and clears the
flag, but only a frame start makes it a frame's first row. So that row keeps
its index and blends with the last row that produced output, as the Frames
and configuration section requires. The applied configuration still changes
only at a row start. That matters because the slots of a running row copy the
applied K and COST_SHIFT at every slot, and the select gives the applied floor
to a row's first word, which can leave after a discarded set has taken its
index.

Decode with the row's own K
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The aggregate decodes the old values of column x two cycles before column x
reaches it (byte p + 2 of word x in phase p of column x - 1), and took K from
the last valid slot it had seen, as did the cost half in phase 0 of a row's
column 0. A row that is not a frame's first row and whose K differs from the
row before it, such as the first row after a core reset (K 0 after reset),
therefore computed A(s, 0) wrong, and with it pixels 0 to 2 and the cost
slices of the rest of the frame. Before the first mend that case needed a
core reset; after it, it also follows a configuration change at a discarded
set.

Each lane now passes the recursion shift of its slot two cycles ahead of its
output (``slot_partial``), which is the slot of the column whose byte is
being decoded. The decode takes K and its mask from there, with the mask
registered beside the decoded byte, and the cost half takes K from the
column's own slot. The shift registers of the aggregate are gone.

The same case showed a second cause. The aggregate kept a phase count of its
own for the cycles without a slot, reset to 0 like the sequencer's phase. The
slots reach the aggregate seven cycles after the sequencer, so after a core
reset that count ran one phase behind the slots until the first slot came,
and bytes 0 and 1 of the first column were decoded from the wrong byte of
the word. Every slot carries its phase whether it holds a column or not, so
the aggregate now takes the phase from the slot alone. Of the
other units, the lane's cost shift comes from its own slot, the windows take
no configuration, and the select's floor changes only at a row start as
above, so no other unit takes a row's configuration from an earlier slot.

Handshake legs
~~~~~~~~~~~~~~

The status figures of the *Asansol-EPI interface* (How a hit crosses, and
Release 2.2) rest on the handshake's fixed pattern at the nominal clocks:
three clk cycles and a request leg and its acknowledge leg fit in one
reg_clk cycle. That leaves the two legs together 40 - 3 x 12.12 = 3.64 ns,
each counted from its flop's clock pin to its synchronizer's first stage,
setup included. Over a pair, the latency of one clock tree is added to one
leg and taken from the other, so the sum does not depend on the trees. The
crossings' bound of one core period left each leg 12.12 ns, so the SDC now
bounds each of the five handshake bits (config_request, config_acknowledge,
config_needed, status_request, status_acknowledge) to 1.8 ns, and a pair to
3.6 ns. The placement and repairs see the bound, and sign-off's slack check
holds it at every corner. ``make handshake-legs`` reports each leg and pair.

Checks
~~~~~~

* Sign-off of ``asansol_epi`` with the locked limits and release 2.0's
  goals, on the release's bench and model. Its slack check holds the legs
  at every corner.
* The bench's run ``discard_reset``: a first set that fails at view 4 word
  10 after power-up and after a core reset, with the floor at 90 and at 0 on
  faint random images, a new K taken within a frame and applied at a
  discarded set, a pending FRAME_ROWS of 1, and discarded sets that fail
  while a complete set waits to start. Every word is checked against the
  model, and APPLIED_FRAME_ROWS and APPLIED_TUNING once the row after the
  discarded set has started. Rows that blend with cost slices that no row
  has written since power-up are held only to their floor.
* ``make sim-shear`` at SHEAR 6, 8 and 10, and ``make handshake-legs`` on the
  sign-off run's parasitics, which fails a pair over 3.64 ns.

Builds
~~~~~~

``make`` builds release 2.3 from ``rtl/``, and ``make signoff`` lays it out
from synthesis on and signs it off with ``signoff/asansol_epi.toml``, whose
design file ``bench/design.json`` names the release's bench and model.
The metal changes of releases 2.1 and 2.2 run at commit 67669e3.
