synth-sizing: first synthesis of the whole RTL at SHEAR 6, 8 and 10
===================================================================

The whole RTL was synthesized flat at the slow corner (ss, 1.60 V, 100 C),
registers kept as written, once for each SHEAR at the ends and the middle of
its range, with 4 threads. Only the two clocks were given, so the slack of
this run means nothing (the crossing bounds of the constraints were not
read). The counts include the nine SRAM macros.

=====  ===========  ==============  ======================
SHEAR  cells        flops and       logic area (um2)
                    clock gates
=====  ===========  ==============  ======================
6      29,788       8,954           361,363
8      30,217       9,282           371,166
10     31,123       9,610           381,552
=====  ===========  ==============  ======================

SHEAR moves only the window length (2 x SHEAR + 4 pixel flops a view) and
the width of the sheared selects, about 330 cells a step of 2. Even at 10 the
block is 14% below the planned 36,000 cells, so SHEAR was set to 10, the
value nearest the estimate, and nothing was padded. Scan, the clock trees and
repair will add cells later; the outline is sized from the frozen netlist.
