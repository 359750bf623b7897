outline-trials: release 2.0's outline, macro arrangement and first layouts
==========================================================================

Release 2.0 puts the engine into a die of at most 5,400,000 um2. We fixed the
outline from the macro rows (*Asansol-EPI design plan*, Release 2.0) at
3012.54 x 1789.76 um, 5,391,724 um2, and judged the two arrangements of the
plan at global route before the outline was committed. The netlist was
synthesized from the folded RTL with the out_held copy register (31,712
cells), and every run used the flow's 8 threads.

Arrangements at global route
----------------------------

*band* keeps LB2 at the west end of the band, as in release 1. *row* moves
LB2 into the north row's third place and CS1 to the band's east end. Both
were run from the same netlist and settings up to global route, *row* in a
copy of the tree with only ``macro_arrangement`` changed. Neither had spare
cells yet.

=====================================  ==============  ==============
global route                           band            row
=====================================  ==============  ==============
overflow of the first routes           9,765 tracks    10,030 tracks
after the router's passes              13 on 9 edges   1 on 1 edge
after overflow relief and antennas     0 edges         0 edges
worst setup, slow and fast together    +0.36 ns        +0.30 ns
worst hold                             +0.08 ns        +0.09 ns
hold buffers                           120             139
wire length                            3,134,286 um    3,117,602 um
line-buffer write bus, half perimeter  63,648 um       75,550 um
=====================================  ==============  ==============

Both end with no gcell edge over capacity. The placement pictures show the
same dense block of windows and crossbar in the middle of the band in both
cases. With *row* the band's west part stays nearly empty rather than taking
the windows, and the write bus to LB2 in the north row is 12 mm longer. We
kept *band* for its 0.06 ns more slack, its shorter write bus and fewer hold
buffers (commit 8fa731d).

First layouts
-------------

The first routed layout of *band* reached the end of the flow with no DRC
fault. A sign-off run of timing, electrical, clocks, power and IR on it
(pre-spare) failed its clocks check on two register clock pins at tt::

    fail slew/func/tt_025C_1v80: 167.23 ps (at most 150), u_input.write_data[7]$_DFF_PN0_/CLK; 2 of 9568 pins over

The west pins faced LB2, so the input registers sat in the 40 um edge channel
beside it, and their leaf buffer could only be placed 440 um away, below LB2.
The west group now faces the strip above LB2 (1107.38 to 1308.66 um), and the
flow's own tt check read 0.1045 ns at worst on the next layout (commit
8f3ada6). The south group was then kept inside the centre column, as the plan
review asked (commit 94bd1c6).

With the spare cells in (spare-1) sign-off's electrical check failed on two
data pins::

    fail slew/func/ss_100C_1v60: 2 pins over; worst scan_mode_tree_3_6/A 0.7745 ns (at most 0.75), load_slew9960/X 0.7621 ns (at most 0.75)

scan_mode has two sinks, the scan bypasses of the two reset synchronizers, at
y = 720 and 1675 um. Its tree put the top buffer between them, 800 um from the
pin, and a repair buf_4 beside the pin drove that wire. The flow's own
extraction kept it under the repair margin, so no later repair touched it.
Moving the top buffer to the pin (spare-2) put the whole top wire of the
scan_en tree on it (1.045 ns). Each tree on a port's net now keeps its top
buffer at the centre and gets a buf_16 beside the pin (spare-3), and the
electrical check passes (commit 20f42a8).

=============================  =========  =========  =========
sign-off figures               pre-spare  spare-1    spare-3
=============================  =========  =========  =========
setup slack (ns)               +0.441     +0.578     +0.543
hold slack (ns)                +0.061     +0.062     +0.065
register clock-pin slew, tt    167 ps     124 ps     passes
data slew over 0.75 ns         0 pins     2 pins     0 pins
power (mW, estimate)           188.07     187.56     not run
clock power (mW, estimate)     28.45      28.17      not run
IR drop (estimate)             1.79%      1.78%      not run
=============================  =========  =========  =========

Not run here: DRC, LVS, equivalence and the function checks, which the
release runs cover.
