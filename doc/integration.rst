Asansol-EPI integration notes
=============================

Asansol-EPI is placed in the chip as one flat hard block, ``asansol_epi``, on
sky130hd. It holds nine 512 x 32 SRAMs, its own power grid, two clock trees
(``clk`` at 82.5 MHz and ``reg_clk`` at 25 MHz) and eight scan chains, and its
supply enters on the north and south edges. Ports, registers and the
behaviour at the ports are given in the *Asansol-EPI interface*, and the
function, clocking and budgets in the *Asansol-EPI design plan*.

The layout handed off is release 2.3, laid out afresh by the flow of release
2.0 with its outline, pins, power grid, clock plan and spare cells (``make``).
Its sign-off, signoff-11, and the figures of the release 2.3 section below
are recorded in the run record release-2.3. The clock arrivals, the port
timing, the power and the IR drop below are release 2.3's too. Figures of
the release 2.0 to 2.2 sections are those releases' own. The records are in
``runs/`` (release-2.0, outline-trials, skew-trials, eco-2, release-2.1,
eco-3, release-2.2, release-2.3). The pin map, the scan chain table and the
spare map are generated from the layout by ``make pin-map``, ``make
scan-table`` and ``scripts/spare_map.py``, which print the run in the table
header. Figures that rest on the SRAM's typical-only timing view or on its
slew tables are marked as estimates, and so are all power figures.

Release 2.0
-----------

Release 2.0 is the block of release 1.2 in a smaller outline. Its function,
register map and port behaviour are those of release 1.2: the ID reads
0x4550492A, and TUNING[23:16] holds the confidence floor (*Asansol-EPI
interface*, Release 1.2). What changes for the chip is the outline, the pin
positions along each edge and the spare cells. Every pin keeps its edge and
its place in the order along that edge, so a chip routed to release 1.2's
pins needs only shorter or shifted wires.

=============================  ==================  ==================
figure                         release 1.2         release 2.0
                               (signoff-5)         (signoff-7)
=============================  ==================  ==================
die                            3252.20 x 2042.72   3012.54 x 1789.76
die area                       6,643,334 um2       5,391,724 um2
setup slack at ss              +0.438 ns           +0.414 ns
hold slack, worst corner       +0.049 ns           +0.062 ns
power (estimate)               188.8 mW            187.2 mW
clock power (estimate)         29.1 mW             28.3 mW
mean clk arrival at ss         3.501 ns            3.439 ns
port skew at ss                0.209 ns            0.198 ns
static IR drop (estimate)      1.17%               1.34%
spare cell groups              none                140
=============================  ==================  ==================

``out_valid`` now drives only its port, and a copy register inside takes the
block's own loads. In release 1.2 a gate of the floor logic hung on its net.
The clock-to-output of the Liberty views at the smallest slew and load:

==========  ===========  ===========  ===========
corner      release 1.1  release 1.2  release 2.0
==========  ===========  ===========  ===========
slow        5.015 ns     5.378 ns     4.934 ns
typical     2.702 ns     2.890 ns     2.659 ns
fast        1.789 ns     1.904 ns     1.751 ns
==========  ===========  ===========  ===========

The latest east output in the slow view is ``out_data[14]`` at 5.356 ns,
inside the 6.26 ns that the east budget leaves to the block, and the worst
output setup slack is that of ``in_ready``, +2.107 ns at ss.

Release 2.1
-----------

Release 2.1 adds STATUS bit 2, FLOOR_HIT, which reports whether the
confidence floor has zeroed a word since the last STATUS read and which that
read clears, and the ID reads 0x4550493A (version 3). The *Asansol-EPI
interface*, Release 2.1, specifies it. A driver that polls STATUS for
CONFIG_BUSY clears FLOOR_HIT with each read, so it must OR bit 2 of every
STATUS value it reads into a flag of its own. Everything else at the ports
is release 2.0's, apart from one new rule for the chip: ``rst_n`` must stay
low for at least 160 ns (four reg_clk cycles) for the status copy and
FLOOR_HIT to stay whole across a core reset. A shorter core reset can leave
the status transfers out of their pattern until the next core reset of at
least 160 ns, every copy then taken inside a flop's setup window, in release
2.0 as well. Release 2.1 is not signed off for that reason: its bench run
``floor_resets`` fails on such short resets and stays in as a listed miss
(run record release-2.1).

A chip built on release 2.0's base layers takes release 2.1 with new masks
for mcon, met1, via, met2, via2 and met3 only. The cells, their places, the
fill and taps, li1, and via3 to met5 (the power grid and the clock trunks)
are release 2.0's, which ``make eco-mask-diff`` checks layer by layer on the
two GDS files. The LEF abstract is the same file. The Liberty views change
in the register port's setup times, which rise by up to 1.5 ns at ss (the
latest is now 5.885 ns, against 5.296 ns), inside the 24 ns that the north
budget leaves to the block. The new logic uses 45 spare cells in 14 of the
140 groups, which ``eco/used_spares.txt`` lists and the spare map marks.

.. image:: layout_change.png
   :width: 640
   :alt: wiring that releases 2.1 and 2.2 change (met1 blue, met2 red, met3
         green) and the spare cells they use (orange)

The picture (release 2.2's layout of signoff-9) shows the wiring that differs
from release 2.0, met1 in blue, met2 in red and met3 in green, and the spare
cells used, in orange. Release 2.1's two long nets run between the output
register at the east edge and the register file at the north edge; release
2.2's counter lies in the core rows below the north macros, and its carry
runs up the channel between them to the wait bit beside the register file.

Release 2.2
-----------

Release 2.2 is release 2.1 with the status sender mended, and the first
release with FLOOR_HIT, since release 2.1 was not released. Its ID stays
0x4550493A (version 3). After every core reset the sender holds its request
low and loads no status for 16 ``clk`` cycles (194 ns), long enough for the
register side to see the request low and for its acknowledge to cross back,
so a core reset of any length leaves the status handshake in its pattern.
The 160 ns rule of release 2.1 no longer applies: the shortest core reset is
again one that the reset synchronizer samples (``rst_n`` low across one
rising ``clk`` edge; two cycles, as below, sample cleanly at any phase). The
wait covers ``reg_clk`` periods up to 60 ns (16.7 MHz); with a slower
``reg_clk`` a core reset must still last four ``reg_clk`` cycles. The
*Asansol-EPI interface*, Release 2.2, gives the outcomes across a reset.

Errata of the earlier releases:

=========  ========  ==========================================  ======================  ============
release    commit    fault                                       workaround              fixed in
=========  ========  ==========================================  ======================  ============
1.0        2b64702   a core reset of 1 to 3 clk cycles can       hold ``rst_n`` low for  2.2
1.1        fc7d3f8   leave the status handshake out of its       at least 160 ns (four
1.2        0de9c58   pattern until a core reset of 160 ns; the   ``reg_clk`` cycles)
2.0        af3b643   register side then takes every status bus
2.1        4c2e1ca   inside its copy flops' setup window
=========  ========  ==========================================  ======================  ============

A chip built on release 2.0's base layers takes release 2.2 with new masks
for mcon, met1, via, met2, via2 and met3 only, as for release 2.1; the cells,
their places, li1 and via3 to met5 are release 2.0's (``make eco-mask-diff``
compares release 2.2 with release 2.0 and with release 2.1). The LEF abstract
is the same file. In the slow Liberty view the register port's setup times
rise by up to 1.52 ns against release 2.0 (``reg_addr[2]``), and the latest
is 5.893 ns (``reg_addr[5]``, 5.885 ns in release 2.1), inside the 24 ns that
the north budget leaves. The latest clock-to-output and hold arcs of the
ports are release 2.0's.
The wait uses 30 more spare cells in eight groups, two of them shared with
release 2.1, and the high output of one tie cell. With release 2.1's,
``eco/used_spares.txt`` lists 76 entries (75 cells and the tie output).

Release 2.3
-----------

Release 2.3 keeps release 2.2's ports, register map and ID (0x4550493A) and
mends two faults of every earlier release. After a core reset or at
power-up, a first row set that the order check discards after it began in
order takes row index 0 and now begins the frame: the row after it runs on
the register values, and APPLIED_FRAME_ROWS and APPLIED_TUNING show them
once that row has started (*Asansol-EPI interface*, Input stream). Before,
the block ran on the reset configuration until index 0 came round again.
Every column is now computed with the K of its own row, so the first row
after a core reset that is not a frame's first row is right in pixels 0 to 2
too. The errata table of the README gives the workaround for the earlier
releases. A source that starts a new frame after a core reset needs no
register access, as before.

The layout is new, so every mask changes. The die, the pin shapes and their
places are release 2.0's (the DEF's pin section is the same), and so is the
LEF abstract apart from the pins' antenna figures. The Liberty views change
with the layout. In the slow view the latest register-port setup is
3.510 ns (``reg_addr[4]``), inside the 24 ns that the north budget leaves.
``out_valid`` leaves 5.202 ns after ``clk`` at the smallest slew and load,
and the latest east output is ``out_data[9]`` at 5.270 ns, inside the
6.26 ns east budget.

Each handshake bit is bounded in the constraints to 1.8 ns from its flop to
the first stage of its synchronizer, without clock latency, so that a
request and its acknowledge together stay within the 3.64 ns that the
handshake's fixed pattern leaves at the nominal clocks (*Asansol-EPI design
plan*, Release 2.3). The legs on signoff-11's parasitics, clock-to-output,
wire and setup (``make handshake-legs``):

===================  ========  ========  ========
leg                  ss        tt        ff
===================  ========  ========  ========
config_request       1.055 ns  0.488 ns  0.311 ns
config_acknowledge   0.963 ns  0.463 ns  0.295 ns
config_needed        1.026 ns  0.496 ns  0.318 ns
status_request       1.060 ns  0.493 ns  0.314 ns
status_acknowledge   1.115 ns  0.538 ns  0.346 ns
configuration pair   2.017 ns  0.952 ns  0.607 ns
status pair          2.174 ns  1.031 ns  0.661 ns
===================  ========  ========  ========

Sign-off's slack check holds every leg to its bound at every corner. The
tightest is the status acknowledge leg at ss, +0.685 ns against its 1.8 ns,
which is also the worst setup slack of the block. Each pair stays inside
3.64 ns with room to spare, so the status figures of the *Asansol-EPI
interface* (How a hit crosses, and Release 2.2) hold on this layout.

Hand-off set
------------

``make handoff`` collects release 2.3's set into ``build/handoff/`` from
the view targets (``views``,
``trunk-report``), so it reruns nothing of the layout when the build is
current:

==================================  ================================================
file                                content
==================================  ================================================
``asansol_epi.def``                 routed block
``asansol_epi.gds``                 GDS with the kit cells and the SRAMs merged
``asansol_epi.lef``                 abstract with pins and obstructions
``asansol_epi.v``                   routed netlist with the scan chains stitched
``asansol_epi_slow.lib``            Liberty at ss, 100 C, 1.60 V
``asansol_epi_typ.lib``             Liberty at tt, 25 C, 1.80 V
``asansol_epi_fast.lib``            Liberty at ff, -40 C, 1.95 V
``asansol_epi.slow.spef``           parasitics with maximum RC (for ss)
``asansol_epi.typ.spef``            parasitics with nominal RC (for tt)
``asansol_epi.fast.spef``           parasitics with minimum RC (for ff)
``asansol_epi.func.sdc``            constraints of the functional mode
``asansol_epi.shift.sdc``           constraints of the scan shift mode
``grade.tcl``, ``grade.sdc``        grade set-up script and the fragment it writes
``trunks.rpt``, ``trunks.summary``  clock trunk report: every segment with its layer
                                    and width, and the verdict
``MANIFEST.sha256``                 sha256 of every file, with the layout run and
                                    the repository commit in its first line
==================================  ================================================

Check the set with ``sha256sum -c MANIFEST.sha256`` in that folder. The GDS
is written without time stamps, so two streams of one layout have the same
digest.

Each Liberty view is written by a separate timer run with one corner loaded,
from constraints without ``set_driving_cell``, so that the arcs belong to the
block alone. The views are timed on the flow's parasitics, which read the slow
corner a little tighter than sign-off does (setup +0.62 ns in the flow's final report against +0.685 ns in signoff-11). Their arcs are referred to the ``clk`` and
``reg_clk`` pins and include the block's clock trees. Every port is
registered in flops, so no port arc passes through an SRAM, but the minimum
period in the views covers paths through the macros and is an estimate.

The mode files in ``constraints/`` source common files, the grade fragment
and the sign-off command's procedure that refers the port budgets to the
mean clock arrival, so they cannot be read on their own. The two SDC files
of the set are written by the timer for each mode on the final layout
(``write_sdc``) and need nothing else. The functional one equals the flow's
``final.sdc``. They keep the boundary that the block was signed off with, a
``sky130_fd_sc_hd__buf_2`` driving each input and 10 fF on each output, and
the chip replaces these with its real drivers and loads. The grade's derates
on the SRAM name the macro's Liberty library, so a timing run on the netlist
with these files must also load the graded SRAM views. These are made by
``tclsh grade.tcl -out DIR`` with ``PDK_ROOT`` set.

The trunk report passes on release 2.3's layout. Every trunk segment lies on met4 or
met5 at twice the minimum width, apart from pin access as the report
defines it (wire within 10 um of a pin of its net, and the router's tapers
within 25 um). Were it to fail, ``make handoff`` would still complete the
set and then exit 1, with the report's status as the last line of
``trunks.summary``.

Outline and pins
----------------

The outline is release 2.0's own: a die of at most 5.4 mm2 at 1.6:1 to
1.9:1, in whole rows and sites, derived from the macro rows in the
*Asansol-EPI design plan*, Release 2.0. Measured by ``make measure-outline``
on the final layout:

=======  ==========  ===========  ============
outline  width (um)  height (um)  area (um2)
=======  ==========  ===========  ============
die      3012.54     1789.76      5,391,724
core     2992.30     1768.00      5,290,386
=======  ==========  ===========  ============

The die is 8,276 um2 under the 5,400,000 um2 of the slot, and its aspect is
1.683. Pins sit on the edges that face their neighbours. The view stream
(``in_*``) is on the west edge, the depth stream (``out_*``) on the east
edge, the register port (``reg_*``) on the north edge, and ``rst_n`` and the
test pins (``scan_*``) on the south edge. ``clk`` enters at the middle of the
south edge and ``reg_clk`` at the middle of the north edge. Signal pins are
on met3 on the west and east edges and on met2 on the north and south edges.
Along each edge the pins come in the same order as in release 1.2. The west
group faces the band above the west-middle SRAM (1107 to 1309 um), the east
group the middle of the band, the north group a stretch that reaches 80 um
over the two SRAMs beside the centre column, and the south group lies inside
the centre column.

.. include:: pin_map.inc

Clocks and resets
-----------------

===========  ========  ==========  =================================================
clock        period    pin         use
===========  ========  ==========  =================================================
``clk``      12.12 ns  south, mid  core, input and output streams, its scan chains
``reg_clk``  40 ns     north, mid  register port, its scan chain
===========  ========  ==========  =================================================

The two clocks are asynchronous to each other, and the block handles every
crossing between them inside. In shift mode both run at 40 ns.

The port budgets in the SDC are counted from the mean arrival of each clock
at the block's registers, not from the pin. The chip's clock tree must
therefore treat each clock pin as a sink with the block's insertion delay,
so that the neighbours' registers are balanced against the block's
registers. The Liberty views carry this delay as clock-tree path arcs. The
mean arrivals in signoff-11 were:

===========  ==========  =========  ==========
clock        ss 100 C    tt 25 C    ff -40 C
===========  ==========  =========  ==========
``clk``      3.248 ns    1.809 ns   1.228 ns
``reg_clk``  1.263 ns    0.698 ns   0.467 ns
===========  ==========  =========  ==========

The registers at the ports stay close to that mean, at most 0.184 ns from
it at ss (signoff-11). Every ``clk`` sink, the nine SRAMs' clock pins
included, sees the clock 3.31 to 3.87 ns after the pin at ss with the
grade's late derates, and 1.24 to 1.46 ns at ff, on sign-off's parasitics
(``make clock-report`` on signoff-11). The register clock pins see at most
99 ps of slew at tt, and every clock net at most 0.288 ns at ss. The trees
themselves are described in *Asansol-EPI design plan*, Clock structure.

Resets
~~~~~~

``rst_n`` resets the core and ``reg_rst_n`` the register side. Both are
active low and asynchronous. Each is sampled as data by two flops on its own
clock, so the domain enters reset on the second rising edge after the pin
falls and leaves it on the second edge after the pin rises, and the ports
change only on a clock edge. Both clocks must run while a reset is held.

A reset that falls between two edges can be missed entirely if it is
shorter than one period. Hold ``rst_n`` low for at least two ``clk`` cycles
(24.24 ns) and ``reg_rst_n`` for at least two ``reg_clk`` cycles (80 ns), so
that at least one edge samples it cleanly whatever its phase. The top-level
testbench applies core resets of 1 to 20 ``clk`` cycles and register resets
of 2 to 4 ``reg_clk`` cycles, and the gate-level simulation of signoff-11
asserted each reset at several points of the cycle.

Either reset can be applied alone, and the other domain keeps running:

=============  ================================================================
reset          effect
=============  ================================================================
``rst_n``      ``in_ready`` and ``out_valid`` are low, so no word moves.
               Words not yet taken at the output are lost, the line buffers
               count as empty, and the row index, status and counts return to
               0. After the reset the input expects view 0, word 0. The
               register file keeps its values and sends them to the core
               again, which applies them when the first row after the reset
               starts, also when a set discarded before it took row index 0,
               and runs on the reset configuration until then.
``reg_rst_n``  ``reg_ack`` is low and no request is taken. FRAME_ROWS and TUNING
               return to their defaults, which cross to the core once the reset
               ends and are applied at its next frame start. The core keeps
               running on its configuration in the meantime.
=============  ================================================================

In scan mode (``scan_mode`` high) the synchronizers are bypassed and the
reset pins drive the flops' clear pins directly.

Core-only reset
~~~~~~~~~~~~~~~

After ``rst_n`` alone the block takes the first row set that it completes as
row 0 of a frame, wherever the source is in its frame. The source should
therefore start a new frame. The first word that it offers after the reset
is then view 0, word 0 of row 0, and it sends nothing more of the row that
the reset cut. The frames then agree without any register access, and
STATUS.ORDER_ERROR and COUNTS.SETS_DROPPED stay 0.

A source that runs on through the reset sends the rest of the cut row, which
the block drops (ORDER_ERROR and SETS_DROPPED read 1), and the block's frame
then starts with the source's next row. The host puts the boundary back at
the end of the source's frame as described under Frame restart below. It
waits there until ROWS_DONE equals the number of rows that the source has
sent whole since the reset, and writes RESTART together with CLEAR_ERROR
(0x3 to COMMAND). *Asansol-EPI interface*, Core reset alone, lists what the
registers show in both cases.

Frame restart
-------------

The input stream carries no frame marker. The block counts rows itself from
0 to FRAME_ROWS - 1 and starts a new frame after the last one, so its frame
boundary can differ from the source's frames after a core reset, or after a
row set that the order check discards from its first word. The host puts the
boundary back with the RESTART command. The simplest way holds the source
between two frames:

#. Hold the source after the last row set of the old frame.
#. Read COUNTS (0x1C) until ROWS_DONE, which advances when a row has issued
   its last column, has counted that row. Every row of the old frame has
   then started.
#. Write FRAME_ROWS and TUNING if the new frame needs new values.
#. Write 1 to COMMAND (0x0C, bit 0 RESTART). The latest register values
   cross to the core with it.
#. Read STATUS (0x10) until CONFIG_BUSY (bit 1) is 0. The core has then
   taken the command.
#. Release the source. Its next row set is row 0 of the new frame, whose
   recursion starts from that row's own costs and which applies the
   configuration at its start. A read of APPLIED_FRAME_ROWS and
   APPLIED_TUNING after that row has started shows the values in use.

RESTART acts on the next row to start after the core has taken it. With the
source running, the command must therefore be taken after the last row of
the old frame has started and before the first row of the new one starts. A
row starts once its set is complete and the row before it has issued its
last column, every 2048 ``clk`` cycles (24.8 us) at the sustained rate. A set
that the order check discards after beginning in order uses up a pending
RESTART, as a row would (*Asansol-EPI interface*, Input stream).

Port timing
-----------

The budgets give the part of the period that lies outside the block, as
input and output delays against the clock at the block's registers. The rest
belongs to the block, less the setup uncertainty (3% of the period). Hold is
checked with 0 ns outside.

===========  ====================================  ======================  ==================
edge         ports                                 outside the block       inside the block
===========  ====================================  ======================  ==================
west         ``in_valid``, ``in_data``,            7.9 ns input delay      3.86 ns to the
             ``in_view``, ``in_last``                                      first flop
west         ``in_ready``                          7.9 ns output delay     3.86 ns clock to
                                                                           pin
east         ``out_ready``                         5.5 ns input delay      6.26 ns
east         ``out_valid``, ``out_data``,          5.5 ns output delay     6.26 ns
             ``out_last``
north        ``reg_*``                             16 ns each way          22.8 ns
south        ``scan_in``, ``scan_out``             40% of the chain's      60% less the
             (functional mode)                     clock period            uncertainty
all          every port (shift mode)               16 ns each way          22.8 ns
south,       ``rst_n``, ``reg_rst_n``              asynchronous, no        12.12 ns to the
north                                              budget                  synchronizer
===========  ====================================  ======================  ==================

The source on the west edge drives data straight from its SRAM read and
samples ``in_ready`` into its read enable, which is why the west edge leaves
the block only a third of the period.

What the block meets against these budgets, from signoff-11 with sign-off's
parasitics and the grade's derates:

==================================  =========  ============================================
check                               slack      where
==================================  =========  ============================================
setup, functional, ss               +0.685 ns  worst of the block, the status acknowledge
                                               leg against its 1.8 ns bound
setup between clk registers, ss     +0.749 ns  between two lane registers
setup, functional, tt               +1.262 ns  the same leg
setup, functional, ff               +1.454 ns  the same leg
output setup, functional, ss        +2.130 ns  ``in_ready``, worst output
hold, functional, ff                +0.061 ns  worst of the block, between two window
                                               registers
output hold, functional, ff         +0.239 ns  ``reg_rdata[0]``, worst output
setup, shift, ss                    +0.685 ns  the same leg
output setup, shift, ss             +20.14 ns  ``scan_out[3]``
recovery, shift, ss                 +6.915 ns  ``rst_n`` to a clear pin
==================================  =========  ============================================

Slack of a path into or out of an SRAM is an estimate in every row, since
the macro has a typical view only (derated by 1.166 late and 0.90 early at
every corner) and its tables end at 0.04 ns of input slew and 27.6 fF of
load. None of the worst paths named above touches a macro. Sign-off gives only the worst port path of
each kind, so the slack at each west and east input at ss was not read out.

Power
-----

The supply nets are ``vccd1`` (1.8 V) and ``vssd1``. Sign-off estimated
187.4 mW for the sustained workload of the testbench, with ``clk`` at
12.12 ns and ``reg_clk`` at 40 ns (functional mode, tt, signoff-11). Every
figure below is an estimate, because the SRAMs have no characterized power
and the activity comes from a simulation without cell delays, which leaves
out glitches.

====================  ========
group                 power
====================  ========
SRAMs                 113.2 mW
sequential cells      30.1 mW
clock tree            28.3 mW
combinational cells   15.7 mW
total                 187.4 mW
====================  ========

The SRAMs' share is made as follows. The kit's typical Liberty view gives
the nine macros 41.0 mW on the workload, their clock-pin power, and
sign-off adds the specification's 8 mW to each of them on top of that. That
gives 113.2 mW in all, about 12.6 mW for each macro, and the IR drop below is
computed at this figure, which we take to be on the high side.

Power grid
~~~~~~~~~~

The grid has met1 rails, met4 straps running north to south (3.2 um wide,
27.6 um apart for each net, the two nets alternating), and met5 straps
running east to west (1.6 um wide, 27.2 um apart for each net). Each gap
between the SRAMs of a row and each edge channel holds one more met4 strap
of each net, cut back inside the band, so the pitch of the supply pins is
uneven there. The met5 straps cross the macros and join their met4 rings.
Each met4 strap ends in
a block pin at the north and the south edge, so the supply pins are the rows
of met4 shapes in the table of supply pins above. The chip's grid must
reach these pins from outside the block on both edges, with met4 stubs or a
ring along the edges. The block has no met5 pin and takes no via from above.

Nothing of the chip may be routed over the block. Met5 inside it carries the
power straps and the clock trunks on tracks midway between the straps, and
met1 to met4 carry the signals, so the abstract obstructs every layer from
li1 to met5 over the whole outline.

IR drop
~~~~~~~

The static drop in signoff-11 was 1.33% (23.9 mV) on ``vccd1`` and 1.35% (24.3 mV) on ``vssd1``, against the specification's 2% (36 mV) on each rail
at the typical corner. Both are estimates, as they rest on the power above.
The worst point is the line-buffer macro at the west middle
(``g_linebuf[2]``), which lies farthest from the north and south edges.
Sign-off held every met4 pin shape (226 on each net) at the ideal supply, so
a chip that feeds only some of the pins, or one edge, will see more drop
inside the block than this, which we have not measured. The chip's own drop
up to the pins adds to the block's, and the chip's budget must leave room
for both.

Spare cells
-----------

The flow places 140 groups of spare cells for changes in metal alone, and
in release 2.3 all of them are untouched. They
stand on a 190 um grid over the standard-cell rows, with 34 of the groups
filling the edge channels and the gaps between the SRAMs, so that every row
point lies within 141.2 um of a group and no group is more than 192.2 um
from its nearest neighbour. Each group holds eleven cells:

=====================  =====  ==================================
cell                   count  instance name
=====================  =====  ==================================
``nand2_1``            2      ``spare_C_R_nand0``, ``_nand1``
``nor2_1``             2      ``spare_C_R_nor0``, ``_nor1``
``inv_2``              2      ``spare_C_R_inv0``, ``_inv1``
``buf_2``              1      ``spare_C_R_buf``
``a22o_1`` (AND-OR)    1      ``spare_C_R_andor``
``mux2_1``             1      ``spare_C_R_mux``
``sdfxtp_1`` (flop)    1      ``spare_C_R_flop``
``conb_1`` (tie)       1      ``spare_C_R_tie``
=====================  =====  ==================================

C and R count the group's column and row in half grid steps from the south
west. In all that is 1,540 cells and 10,860 um2, about 1.9% of the cell
area. Every input, the flop's clock, data, scan data and scan enable
included, is tied to the low output of the group's ``conb_1`` through the
net ``spare_C_R_tie_lo``, and every output is open. The cells are fixed, on
no scan chain and kept from every repair. A spare flop with its clock tied
costs leakage only, so the spares add nothing to the dynamic power of the
figures above.

A change in metal alone uses the group nearest the logic it fixes. For each
spare cell it needs, the input pin is taken off the tie net and wired to its
new driver, the output is wired to the pins it must drive, and the old net
is cut at those pins. No cell is added or moved, so only met1 to met4 and
their vias change. A spare flop that is put to use gets its clock from the
nearest ungated leaf buffer of its clock, and the change must then check
that leaf's slew and the skew that the spur adds. A spare flop stays off the
scan chains. One flop a group serves a change of a few registers; a change
of release 1.2's size (57 registers) would need groups from far away.

Releases 2.1 and 2.2 were made so on release 2.0's layout, with 75 spare
cells and one tie output in 20 groups; their logic is part of release 2.3's
RTL. They show the method: each new flop's clock leaf is chosen by its
routed load plus the spur against the clock plan's limit, among leaves that
clock flops alone, and the long nets step through spare buffers about 300
um apart (*Asansol-EPI design plan*, Releases 2.1 and 2.2).

The map shows the groups on the outline, from release 2.3's routed layout
(``spare_*`` instances in the DEF), a cross for each group:

.. include:: spare_map.inc

Test
----

The eight scan chains each run from ``scan_in[k]`` to ``scan_out[k]``, and
each holds the flops of one clock, so no chain needs a lockup latch. The
synchronizer flops are on no chain, and the SRAM contents are not scanned.

.. include:: scan_chains.inc

==============  ========================================================
pin             use
==============  ========================================================
``scan_en``     shift enable, and the test enable of every clock gate
``scan_mode``   test mode, which bypasses the reset synchronizers
``scan_in``     chain inputs
``scan_out``    chain outputs
==============  ========================================================

The tester shifts with ``scan_en`` and ``scan_mode`` high and both clocks at
25 MHz (40 ns), which is the shift mode of the constraints. It holds
``rst_n`` and ``reg_rst_n`` high while shifting, since in scan mode they
reach the clear pins directly. Capture runs with ``scan_en`` low and
``scan_mode`` high. No separate capture mode is timed, because its data
paths are those of the functional mode, which is timed at 12.12 ns. After
a test, both resets must be applied with ``scan_mode`` low before
functional use.

In functional use ``scan_en`` and ``scan_mode`` are held low. The scan
outputs then show the last flop of each chain, which is a functional flop,
so they toggle with the data and must be ignored. Each chain ends on the
flop with an asynchronous reset or set that lies nearest its output pin, so
every ``scan_out`` bit is known from reset on. The four-state simulation of
the routed netlist of release 2.3 showed no unknown output after reset.
