synth-sizing: first synthesis of the whole RTL at SHEAR 6, 8 and 10
===================================================================

We synthesized the whole RTL flat at the slow corner (ss, 1.60 V, 100 C),
with registers kept as written, once for each SHEAR at the ends and the
middle of its range, with 4 threads. The counts include the nine SRAM macros.
Only the two clocks were given and the crossing bounds of the constraints
were not read, so this run was not timed and its slack means nothing.

=====  ===========  ==============  ======================
SHEAR  cells        flops and       logic area (um2)
                    clock gates
=====  ===========  ==============  ======================
6      29,788       8,954           361,363
8      30,217       9,282           371,166
10     31,123       9,610           381,552
=====  ===========  ==============  ======================

SHEAR changes only the window length (2 x SHEAR + 4 pixel flops a view) and
the width of the sheared selects, about 330 cells for a step of 2. Even at 10
the block is 14% below the planned 36,000 cells. We set SHEAR to 10, the
value nearest the estimate, and added no logic to reach the size. Scan, the
clock trees and repair will add cells later, and the outline is sized from
the frozen netlist.
