Asansol-EPI interface
=====================

Asansol-EPI takes the center row of nine views on a 32-bit stream from the
west, returns one 16-bit depth word for every pixel on a stream to the east,
and is configured through a request and acknowledge register port on the
north edge. The function that turns the views into depth words is specified
in the *Asansol-EPI design plan*, Function.

Ports
-----

Every output comes from a flop.

=================  ===  =====  =====  ==========================================================
port               dir  width  edge   meaning
=================  ===  =====  =====  ==========================================================
clk                in   1      south  core clock, 12.12 ns
rst_n              in   1      south  core reset, active low, asynchronous, synchronized inside
in_valid           in   1      west   a word is offered
in_ready           out  1      west   the engine takes the word offered
in_data            in   32     west   four 8-bit pixels, pixel 4w in bits 7:0 of word w
in_view            in   4      west   view index 0 to 8; view 4 is the center view
in_last            in   1      west   last word (word 127) of a view row
out_valid          out  1      east   a depth word is offered
out_ready          in   1      east   the receiver takes the word offered
out_data           out  16     east   depth in 15:8, confidence in 7:0
out_last           out  1      east   the word is pixel 511 of its row
reg_clk            in   1      north  register clock, 40 ns, asynchronous to clk
reg_rst_n          in   1      north  register reset, active low, synchronized inside
reg_req            in   1      north  request, held until acknowledged
reg_write          in   1      north  1 for a write, 0 for a read
reg_addr           in   8      north  byte address
reg_wdata          in   32     north  write data
reg_ack            out  1      north  one-cycle acknowledge
reg_rdata          out  32     north  read data, valid with reg_ack
scan_en            in   1      south  scan shift enable, also the clock gates' test enable
scan_mode          in   1      south  test mode: reset synchronizers bypassed
scan_in            in   8      south  scan chain inputs
scan_out           out  8      south  scan chain outputs; tied low in the RTL, stitched in
                                      the layout
=================  ===  =====  =====  ==========================================================

In functional use ``scan_en`` and ``scan_mode`` are held at 0.

Input stream
------------

A word moves on a rising edge of ``clk`` with ``in_valid`` and ``in_ready``
both high. The source holds ``in_data``, ``in_view`` and ``in_last`` while it
offers a word. ``in_ready`` may rise without ``in_valid``, and the source may
offer and withdraw words freely.

Order
~~~~~

A row set is 9 x 128 words. It carries view 0 to view 8 in that order, each
view as 128 consecutive words (pixels 0 to 511) whose last word has
``in_last`` set. The input keeps the view and word number that it expects
next. A word is in order when its ``in_view`` equals the
expected view and its ``in_last`` is set exactly when the expected word is
127. Each accepted word is checked:

* A word in order is written to the line buffers. After word 127 of view 8
  the set is complete, and the input expects view 0, word 0 of the next set.
* A word out of order sets the sticky ORDER_ERROR bit, counts one dropped set
  in SETS_DROPPED, and discards the set in progress. The words written for
  that set are forgotten, and windows primed from it are primed again from
  the set that replaces it. If the faulty word itself has ``in_view`` = 8
  and ``in_last``, it ends the discarded set, and the next word is expected
  to be view 0, word 0. Otherwise the input takes and drops words up to and
  including the next word with ``in_view`` = 8 and ``in_last``, and then
  expects view 0, word 0.
* A discarded set that began with a word in order takes a row index, as a row
  would. It takes the index two clk cycles after its faulty word is accepted,
  or, when a complete set waits to start before it, in the cycle after that
  set's row starts, and a RESTART that the core has taken by then goes to it.
  It wraps with the FRAME_ROWS in use, and the next row gets the index after
  it. A discarded set that takes index 0 begins a frame. The indices after
  it wrap with the pending FRAME_ROWS, and the next row to start applies the
  pending configuration as a row with index 0 would, but keeps its own index
  and blends with the last row that produced output. So the first row after
  a core reset runs on the register values even when the first set after
  the reset is discarded. A discarded set that began out of order, such as the
  rest of a row that was in flight when the core reset, takes no index.
* An order error in the same cycle as a CLEAR_ERROR leaves ORDER_ERROR set.

Examples, all counted from an engine that expects view 0, word 0:

==============================================  ================================================
words offered                                   outcome
==============================================  ================================================
view 3 word 60 (source mid-row after a core     error; words dropped to the end of that set's
reset)                                          view 8; the next set is taken; row index
                                                unchanged
views 0 to 8, but view 5 sent twice             error at the first word of the second view 5;
                                                dropped to view 8's in_last; row index +1
in_last on word 100 of view 8                   error; this word ends the discarded set; the
                                                next word starts a new set; row index +1
word 127 of view 2 without in_last              error at that word; dropped to the next
                                                in_last of view 8; row index +1
word 127 of view 8 with in_last, first word     error; the word ends the discarded set; row
after a core reset                              index unchanged
==============================================  ================================================

Ready
~~~~~

``in_ready`` is low during a core reset and in the cycle after it, and rises
on the first clk edge after the core leaves reset. After that it is high,
except in two cases while the previous row has more than three cycles of
column issue left. It is then low for the word offered in place of word 127
of view 8 when all words before it were in order, whatever that word carries.
It is also low for one cycle after an out-of-order word accepted in place of
word 126 of view 8 when all words before it were in order. Otherwise it is
high, also while the input drops words. A source that re-reads its memory
after ready rises and presents the held word one cycle later still starts the
next row back to back, so that column 0 of successive rows issues exactly
2048 cycles apart.

Output stream
-------------

A word moves on a rising edge of ``clk`` with ``out_valid`` and ``out_ready``
both high. While ``out_valid`` is high and ``out_ready`` low, ``out_valid``,
``out_data`` and ``out_last`` hold. While ``out_valid`` is low, ``out_data``
and ``out_last`` keep the last word sent (0 after a core reset). Each
processed row gives 512 words, pixel 0 first, and ``out_last`` marks pixel
511. Rows leave in the order their sets completed. ``out_valid`` is low
during a core reset, and words not yet taken when a core reset is asserted
are lost.

A low ``out_ready`` stops column issue through the output credits once the
output FIFO is full, and back-pressure then reaches ``in_ready``. No word is
ever lost or repeated by back-pressure.

Register port
-------------

The register port is synchronous to ``reg_clk``. The host raises ``reg_req``
with ``reg_write``, ``reg_addr`` and ``reg_wdata``, holds them until it sees
``reg_ack``, and then drops ``reg_req`` for at least one cycle before the next
request. The engine acknowledges a request in the cycle after it first sees
``reg_req`` high. ``reg_ack`` is then high for a single cycle, and ``reg_rdata``
holds the read data in that cycle (0 for a write). In all cycles without
``reg_ack``, ``reg_rdata`` is 0. A write takes effect on the same edge that
raises ``reg_ack``. After an acknowledge the engine ignores ``reg_req`` until
it has seen it low.

During a register reset ``reg_ack`` stays low and no request is taken. A
request that is held across the end of the reset is taken normally, and
acknowledged in the second cycle after the reset ends at the earliest.

Addresses are byte addresses of 32-bit registers. Bits 1:0 of ``reg_addr`` are
ignored. An address that is not in the map reads 0, and a write to it is
acknowledged and has no effect.

Register map
~~~~~~~~~~~~

======  ==================  ====  ===========  =====================================================
offset  name                type  reset        fields
======  ==================  ====  ===========  =====================================================
0x00    ID                  RO    0x4550491A   [31:8] 0x455049, [7:4] version 1, [3:0] SHEAR
                                               (10 here)
0x04    FRAME_ROWS          RW    0x00000180   [9:0] rows in a frame (384); other bits read 0
0x08    TUNING              RW    0x00000402   [2:0] RECURSION_SHIFT K (2), [11:8] COST_SHIFT (4);
                                               other bits read 0
0x0C    COMMAND             WO    0            bit 0 RESTART, bit 1 CLEAR_ERROR; reads 0
0x10    STATUS              RO    0            bit 0 ORDER_ERROR, bit 1 CONFIG_BUSY
0x14    APPLIED_FRAME_ROWS  RO    0x00000180   FRAME_ROWS as the core applies it
0x18    APPLIED_TUNING      RO    0x00000402   TUNING as the core applies it, same fields
0x1C    COUNTS              RO    0            [15:0] ROWS_DONE, [31:16] SETS_DROPPED
======  ==================  ====  ===========  =====================================================

* FRAME_ROWS and TUNING hold what the host wrote. They take effect in the core
  at the next frame start after the configuration has crossed.
* COMMAND acts once. RESTART makes the next row to start after the command
  crosses row 0 of a new frame. CLEAR_ERROR clears ORDER_ERROR in the core.
  Writing 0 to a bit does nothing.
* STATUS.ORDER_ERROR is set by the first out-of-order word after a core reset
  or a CLEAR_ERROR, and is cleared only by those. STATUS.CONFIG_BUSY is 1 from
  a configuration or command write until the core has taken it.
* APPLIED_FRAME_ROWS and APPLIED_TUNING show what the core uses now, so a read
  after a frame start shows whether a write was applied.
* ROWS_DONE counts rows that have issued their last column, and SETS_DROPPED
  discarded sets, both since the last core reset, modulo 2**16.

STATUS bit 0, the APPLIED registers and COUNTS are copies of the core's state
that cross from ``clk`` continuously. A read returns one consistent copy that
is at most about 1 us old. A read in the cycle in which the copy is renewed
returns the old copy.

Clock-domain crossings
----------------------

Configuration, reg_clk to clk
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The configuration crosses as a held bus (FRAME_ROWS, TUNING, RESTART,
CLEAR_ERROR) under a four-phase request and acknowledge, each synchronized by
two flops. The register side loads the bus and raises the request:

* after a write to FRAME_ROWS, TUNING or COMMAND,
* once after a register reset ends (the bus then holds the reset values),
* whenever the core shows that it needs a configuration (see below).

If a request is already in flight, a new cause waits for the handshake to end
and then starts another one with the latest register values and all command
bits written since. The core takes the bus into its pending configuration on
the synchronized request, acts on RESTART and CLEAR_ERROR at once, and raises
the acknowledge. The pending configuration becomes the applied configuration
when a row with row index 0 starts, and when the first row starts after a
discarded set that took index 0 (see Order). A bus taken in the same cycle as
such a row start waits for the next frame start.

A core reset sets a configuration-needed flag in the core, which stays set
until the core takes a configuration. The flag crosses to reg_clk as a level,
and the register side requests while it is set. So a core reset of any length,
even one shorter than a reg_clk cycle, is followed by the register values
crossing again, and both sides agree at the first frame start after either
reset.

Status, clk to reg_clk
~~~~~~~~~~~~~~~~~~~~~~

The core loads its status (ORDER_ERROR, the applied configuration, ROWS_DONE,
SETS_DROPPED) into a held bus and raises a request. The register side copies
the bus on the synchronized request and acknowledges. The core starts the next
transfer as soon as the last one ends, so the copy is renewed about every
0.3 us.

Resets
------

============  ======================================================================
reset         effect
============  ======================================================================
rst_n         The core enters reset on the second clk edge after rst_n falls and
              leaves it on the second edge after it rises. In reset in_ready and
              out_valid are low, the line buffers count as empty, the windows are
              unprimed, the output FIFO is empty, the row index is 0, the pending
              and applied configuration return to the reset values, ORDER_ERROR,
              ROWS_DONE and SETS_DROPPED are 0, and the configuration-needed flag
              is set. After reset the input expects view 0, word 0. The register
              file keeps its values and crosses them again.
reg_rst_n     The register side enters and leaves reset on the second reg_clk edge
              after reg_rst_n changes. In reset reg_ack is low and no request is
              taken, and FRAME_ROWS, TUNING and the status copy return to their
              reset values. The core keeps running on its configuration. A write
              whose transfer the reset cuts may reach the core or be lost. Either
              way, after reset the register values (now the defaults) cross once,
              and the core applies them at its next frame start.
============  ======================================================================

Both clocks must run during reset. In scan mode the synchronizers are
bypassed.

Core reset alone
~~~~~~~~~~~~~~~~

The input stream carries no frame mark, so after a core reset alone (``rst_n``
while ``reg_rst_n`` stays high) the block takes the first set that it
completes as row 0 of a frame. The source and the host keep the two sides'
frames in step in one of two ways.

* The source starts a new frame. The first word that it offers after the
  reset is view 0, word 0 of row 0 of a frame, and it offers nothing more of
  the row that the reset cut. The frames agree from that row on, and no
  register access is needed.
* The source runs on through the reset. The block drops the rest of the cut
  set, which takes no row index, and takes the source's next row as row 0, so
  its frame boundary is shifted against the source's. The host puts it back
  at the end of the source's frame:

  1. Hold the source after the last row of its frame.
  2. Wait until COUNTS.ROWS_DONE equals the number of rows that the source
     has sent whole and in order since the reset ended.
  3. Write COMMAND with RESTART and CLEAR_ERROR (0x3).
  4. Wait until STATUS.CONFIG_BUSY reads 0, which shows that the core has
     taken the command.
  5. Let the source go on with row 0 of its next frame.

  Until then the rows after the reset are computed as a frame that starts
  with the first of them. Step 2 is needed because RESTART marks the next row
  to start, and under back-pressure the last row of the source's frame may
  still be waiting to start when its set is complete.

A set that the order check discards from its first word takes no row index
either, so it shifts the frame boundary by one row. The same steps restore it,
with ROWS_DONE still counted from the last core reset.

What the registers show after a core reset alone:

=====================  ====================  ====================================
field                  source starts a new   source runs on
                       frame
=====================  ====================  ====================================
STATUS.ORDER_ERROR     0                     1 from the first word of the cut
                                             row that the block takes, until
                                             CLEAR_ERROR is taken
COUNTS.SETS_DROPPED    0                     1, the cut set
COUNTS.ROWS_DONE       rows finished since   rows finished since the reset
                       the reset
STATUS.CONFIG_BUSY     not changed by the    not changed by the reset, 1 from
                       reset                 the write of step 3 to step 4
APPLIED_FRAME_ROWS,    reset values until    reset values until the first row
APPLIED_TUNING         the first row         after the reset starts, then the
                       starts, then the      register values
                       register values
=====================  ====================  ====================================

The register values cross again within a few register clock cycles of the
reset's end, long before a source can complete the 1152 words of a set, so
the first row after the reset already runs on them.

Where requests meet
-------------------

==============================================  ===========================================
case                                            outcome
==============================================  ===========================================
configuration taken in a frame-start cycle      applied at the next frame start
write while a configuration is crossing         crosses in a second handshake after the
                                                first; the core applies the last one it took
status read in the cycle the copy is renewed    the old copy
register request during reg_rst_n               not taken; taken after the reset if held
register request in the first cycle after       taken, acknowledged in the next cycle
reg_rst_n ends
configuration write just before a core reset    the core returns to defaults, then takes the
                                                register values again after the reset
in_valid in the core's first cycle after reset  the word waits one cycle for in_ready
                                                (see Ready)
out_ready during a core reset                   out_valid is low; nothing moves
RESTART and a set completing in one cycle       the row of that set is row 0 only if the
                                                command was taken before the row started
==============================================  ===========================================

Release 1.2
-----------

Release 1.2 adds a confidence floor to the output stream. Everything above
holds for release 1.2 as well, except for the register fields and the output
words described here. With a floor of 0, which is the reset value, release
1.2 sends word for word what release 1.1 sends.

Registers
~~~~~~~~~

======  ==============  ====  ===========  ============================================
offset  name            type  reset        fields from release 1.2
======  ==============  ====  ===========  ============================================
0x00    ID              RO    0x4550492A   [7:4] version 2; the other fields as before
0x08    TUNING          RW    0x00000402   [23:16] CONFIDENCE_FLOOR (0), beside
                                           RECURSION_SHIFT and COST_SHIFT; other bits
                                           read 0
0x18    APPLIED_TUNING  RO    0x00000402   [23:16] the floor that the core applies
======  ==============  ====  ===========  ============================================

CONFIDENCE_FLOOR crosses with the rest of the configuration and takes effect
exactly as the other TUNING fields do: at the next frame start after it has
crossed. A register reset returns it to 0, and the value then crosses again.
A core reset alone returns the applied floor to 0 until the next frame start,
at which the register value applies again. APPLIED_TUNING[23:16] shows the
applied floor, with the same copy delay as the other status fields.

Output words
~~~~~~~~~~~~

Each row takes the floor that applies when the row starts (its column 0
issues), and keeps it for all of its 512 words, even when the next row starts
with another floor before the last words of the row have left. A word whose
confidence (``out_data[7:0]``) is below the floor of its row leaves with
``out_data`` = 0, that is depth 0 and confidence 0. A word whose confidence
equals the floor leaves unchanged, so a floor of 255 passes only words of
confidence 255, and a floor of 0 passes every word.

``out_valid``, ``out_last``, the number and order of the words, the
back-pressure rules and the row latency do not change. A zeroed word is a
word like any other: it is offered, held under back-pressure and counted as
before, and ``out_last`` still marks pixel 511 when that pixel is zeroed.

==============================================  ==========================================
case                                            outcome
==============================================  ==========================================
floor written in mid-frame                      rows of the running frame keep the old
                                                floor; the first row of the next frame
                                                starting after the floor has crossed uses
                                                the new one, and APPLIED_TUNING shows it
                                                from that frame start on
next row starts with a new floor while the      the last words of the old row keep the
last words of a row are still in the engine     old floor
confidence equal to the floor                   the word passes unchanged
core reset with a floor set                     applied floor 0 until the next frame
                                                start, then the register value
register reset with a floor set                 TUNING returns to 0x00000402; the core
                                                applies floor 0 at its next frame start
==============================================  ==========================================

Release 2.1
-----------

Release 2.1 tells the host whether the confidence floor has zeroed any word
since it last looked, without counting words. It adds STATUS bit 2,
FLOOR_HIT, which a STATUS read clears, and raises the ID's version to 3.
Everything else is as in release 2.0, whose ports and register behaviour are
release 1.2's: the output words, the row latency, the throughput and the
other STATUS bits do not change.

Registers
~~~~~~~~~

======  ======  ====  ===========  =================================================
offset  name    type  reset        fields from release 2.1
======  ======  ====  ===========  =================================================
0x00    ID      RO    0x4550493A   [7:4] version 3; the other fields as before
0x10    STATUS  RO    0            bit 0 ORDER_ERROR, bit 1 CONFIG_BUSY, bit 2
                                   FLOOR_HIT (read to clear); bits 31:3 read 0
======  ======  ====  ===========  =================================================

A hit is a clk edge at which the output register takes a word whose
confidence is below its row's floor, also one that was 0 already (a word
whose depth and confidence are both 0 counts when the floor is above 0).
It is the edge after which that word first shows on ``out_data`` (as 0,
with ``out_valid`` high). Whether and when the word
leaves the port does not matter. STATUS.FLOOR_HIT reads 1 when at least one
hit has happened that no earlier STATUS read has reported, and the STATUS
read that returns 1 clears it. So every hit is reported by exactly one STATUS
read, and one read may report many hits. Reads of other registers, writes to
STATUS and CLEAR_ERROR leave FLOOR_HIT alone, and FLOOR_HIT leaves
ORDER_ERROR and CONFIG_BUSY alone.

Because the read clears the bit, a driver that polls STATUS for CONFIG_BUSY
(as the configuration steps of the integration notes do) also clears
FLOOR_HIT. Such a driver should OR bit 2 of every STATUS value that it reads
into a flag of its own, and test and clear that flag where it wants to know
about hits.

How a hit crosses
~~~~~~~~~~~~~~~~~

A hit sets a bit in the core. The core loads that bit into the status bus
with the rest of its status at each status load (see Status, clk to reg_clk)
and clears it there. A hit on the edge of a load stays in the core's bit and
goes with the next load. The register side ORs the bus bit into its own
FLOOR_HIT bit when it takes the bus, and clears its bit on the edge that
acknowledges a STATUS read, which returns the value from before that edge. A
bus taken on the same edge as such a read goes into the bit after the read,
so the next STATUS read reports it.

A STATUS read reports a hit exactly when the register side has taken the
first status bus loaded after the hit's edge before the read's acknowledge
edge (the reg_clk edge that raises ``reg_ack``). At the nominal clocks three
clk cycles, with the flop and wire delays of a handshake leg (about 2.5 ns),
fit inside one reg_clk cycle, and the handshake runs on a fixed pattern:

* The register side takes a bus on the second reg_clk edge after the first
  edge that samples its request, so 2 to 3 reg_clk cycles after the load.
* The next take comes exactly 6 reg_clk cycles (240 ns) later, and a load
  comes 2 to 3 clk cycles after the core sees the acknowledge fall, so loads
  come 224.2 to 276.4 ns apart.

From this the bounds follow:

* The first load after a hit comes one clk cycle after it at the earliest,
  and its take more than 2 reg_clk cycles after that load. So a STATUS read
  whose acknowledge edge comes 1 clk cycle plus 3 reg_clk cycles after the
  hit or earlier (132.1 ns) never reports it.
* A hit on the edge of a load goes with the next load, whose take comes 8
  reg_clk cycles after the first edge that sampled the earlier request, at
  most 9 reg_clk cycles (360 ns) after the hit. So every STATUS read whose
  acknowledge edge comes more than 360 ns after the hit reports it, unless an
  earlier read has, and the first read that can report it is acknowledged at
  most 10 reg_clk cycles (400 ns) after the hit.

These figures take every synchronizer to sample a new level on the first
edge of its clock after the level changes. A level that changes inside a
first stage's setup and hold window can be taken one edge later, and each
such sampling can add one reg_clk cycle to the latest bound.

Resets
~~~~~~

A core reset (``rst_n``) clears the core's hit bit on the first clk edge
inside the reset (the edge after the one on which the core enters reset), and
it stays clear to the end of the reset, so hits that have not been loaded
into the status bus are dropped, as the words still in the engine are. The
status bus keeps its value through a core reset.

For the transfers to stay whole across a core reset, ``rst_n`` must stay low
for at least 160 ns (four reg_clk cycles). Then a bus whose request the
register side had sampled before the core dropped the request is taken whole
before the core loads again, and its hits are reported. A bus whose request
it had not sampled is not taken, and its hits are dropped with it. After the
reset the core waits for the register side's acknowledge to be low, loads
its status (with FLOOR_HIT 0 unless a word has been zeroed since) and the
transfers go on.

A shorter core reset can end before the register side has taken a bus whose
request it had sampled. The core then loads a new bus, and the pending take
copies that bus instead, so the hits of the earlier bus are dropped. Worse,
a core reset of one to three clk cycles that ends at one point of the
handshake leaves the handshake out of its pattern until the next core reset
of at least 160 ns: from then on the register side takes every bus less than
two reg_clk cycles after its load, so a hit can be reported as early as
34 ns after it, and in silicon every copy is taken inside a flop's setup
window and can mix old and new values of every copied field (ORDER_ERROR,
the APPLIED registers, COUNTS and FLOOR_HIT). Release 2.0 has the same
fault. It needs a change of the status sender in the RTL, which no change in
metal can make, so until then a core reset must last at least 160 ns.

A register reset (``reg_rst_n``) clears the register side's FLOOR_HIT bit on
the first reg_clk edge inside the reset, and it stays clear to the end of the
reset, so hits that it holds and that no read has reported are dropped. These
two bits clear on a clock edge, so both clocks must run during a reset, as
for the rest of the block.

Hits still in the core's bit, or in a bus that the register side has not
taken yet, are reported after the reset. A bus that the register side took
on the edge on which it enters reset is dropped or reported once: the reset
clears that take's acknowledge at once, so the core may not see it, keep its
request up and have the same bus taken again after the reset. A bus taken
and acknowledged before the reset is not taken again, since the core drops
its request within 3 clk cycles of the acknowledge, less than one reg_clk
cycle. In no case is a hit reported twice.

Where a hit meets other events
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==============================================  ===========================================
case                                            outcome
==============================================  ===========================================
hit on the edge of a status load                the load carries the core's bit as it was
                                                before that edge; the new hit goes with the
                                                next load
several hits between two loads                  one bus bit; reported by one STATUS read
bus with FLOOR_HIT taken on the acknowledge     the read returns FLOOR_HIT as it was before
edge of a STATUS read                           that edge; the taken hits are reported by
                                                the next STATUS read
STATUS read with FLOOR_HIT 1, no bus with       returns 1; FLOOR_HIT reads 0 afterwards
FLOOR_HIT taken on its edge                     until a bus with a hit is taken
STATUS read in the cycle in which the copy is   ORDER_ERROR and the other copied fields as
renewed                                         before; FLOOR_HIT as in the row above
write to STATUS, or a read of another register  FLOOR_HIT unchanged
CLEAR_ERROR write                               FLOOR_HIT unchanged; ORDER_ERROR cleared as
                                                before
floor set to 0 after hits                       no new hits; FLOOR_HIT reports the hits
                                                before until one STATUS read returns 1,
                                                then reads 0
hit up to the edge on which the core enters     dropped if it was not loaded into the bus;
reset                                           a loaded bus is reported if the register
                                                side takes it, else dropped
core reset of at least 160 ns while a bus is    the bus keeps its value; taken whole, or not
waiting to be taken                             at all
core reset shorter than 160 ns                  not allowed: the take may copy the bus
                                                loaded after the reset, and the handshake can
                                                stay out of its pattern until a core reset
                                                of at least 160 ns, every copy then taken
                                                inside a setup window
hit held by the register side when it enters    dropped
reset
bus taken on the edge on which the register     dropped, or taken again after the reset and
side enters reset                               reported once
hit in the core or in a bus not yet taken when  reported after the reset
the register side enters reset
first STATUS read after a core reset ends       FLOOR_HIT reports the hits that the register
                                                side took and no read reported, including a
                                                bus taken during the reset
first STATUS read after a register reset ends   0 unless a bus with a hit has been taken
                                                since the reset ended; such a bus is taken
                                                no earlier than the third reg_clk edge after
                                                the reset ends
register access in the first cycle after        taken and acknowledged in the next cycle as
either reset ends                               before; a STATUS read returns FLOOR_HIT as
                                                the rows above say
==============================================  ===========================================

Release 2.2
-----------

Release 2.2 is release 2.1 with a mended status sender. Release 2.1 was
never released, so release 2.2 is the first chip with FLOOR_HIT, and its ID
stays 0x4550493A (version 3). The ports, the register map, the output words,
the row latency, the throughput and the status bounds of release 2.1 for
transfers away from a reset do not change.

The wait after a core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~

After every core reset the core holds its status request low and loads no
status for 16 clk cycles (194 ns). The count starts on the edge on which the
core leaves reset, so the first status load after a core reset comes on the
17th clk edge after that edge at the earliest, and on the first edge after it
at which the core sees the acknowledge low. During the wait the status bus
keeps its value, and the core's hit bit keeps the hits since the reset, which
go with the first load after the wait. A core reset during the wait starts
it again.

The wait lets the register side see the request low and drop its
acknowledge, and lets that acknowledge cross back, before the core loads a
new bus. That takes at most three reg_clk cycles and three clk cycles after
the core drops the request, with every first synchronizer stage allowed to
take a change one edge late. The wait, with the shortest core reset, gives
18 clk cycles from the drop of the request to the first load, so it covers
every ``reg_clk`` period of at most 5 clk periods:

=====================================  ==============================
figure                                 value
=====================================  ==============================
wait after a core reset                16 clk cycles (194 ns)
slowest ``reg_clk`` that it covers     period 60 ns (16.7 MHz)
shortest core reset                    ``rst_n`` low on one rising
                                       ``clk`` edge, within that flop's
                                       setup and hold
first load after a core reset,         exactly the 17th clk edge after
nominal clocks                         the core leaves reset
=====================================  ==============================

So every core reset that the reset synchronizer takes now leaves the
handshake in its pattern, and the 160 ns rule of release 2.1 no longer
applies. With a slower ``reg_clk`` than the table states, ``rst_n`` must
stay low for at least four ``reg_clk`` cycles, as in release 2.1.

A bus whose request the register side sampled before the core dropped the
request is taken whole after the reset, since the core loads nothing until
the register side has acknowledged and dropped its acknowledge again. A bus
whose request it had not sampled is not taken, and its hits are dropped with
it. The register side never takes a bus within two reg_clk cycles of its
load.

The configuration handshake needs no wait after a register reset. Its
acknowledge synchronizer resets to 1, so after a register reset of any length
the register side keeps its request low for at least four reg_clk cycles,
long enough for the core to see it low and drop its acknowledge.

One case is not mended. A core reset of one to three clk cycles that cuts
the core's configuration acknowledge, with a first synchronizer stage that
takes the change one edge late, can let the register side load a new
configuration bus while the core still acknowledges the old one, which it
took again after its reset. No take copies a changing bus, but the new bus
can go untaken, so CONFIG_BUSY reads 0 while the core keeps the old values.
A host that applies a short core reset while it writes FRAME_ROWS, TUNING
or COMMAND should write the register again once the reset has ended.

Outcomes across a reset
~~~~~~~~~~~~~~~~~~~~~~~

The outcome table of release 2.1 holds, with its two core-reset rows
replaced by these:

==============================================  ===========================================
case                                            outcome
==============================================  ===========================================
core reset of any length while a bus is         the bus keeps its value; taken whole, or
waiting to be taken                             not at all
core reset shorter than one reg_clk cycle       the handshake is in its pattern from the
                                                first load after the wait; every bus is
                                                taken 2 to 3 reg_clk cycles after its load
hit during the wait after a core reset          goes with the first load after the wait
core reset during the wait                      the wait starts again when the core leaves
                                                reset
register reset during a core reset or its       the wait runs as before; the first bus
wait                                            after it is taken no earlier than the
                                                third reg_clk edge after the register
                                                reset ends
register access in the first reg_clk cycle      taken and acknowledged in the next cycle;
after the wait                                  STATUS returns the copy of the last bus
                                                taken
==============================================  ===========================================
