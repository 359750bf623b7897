eco-2: release 2.1 in spare cells and metal
===========================================

The change of release 2.1 (*Asansol-EPI design plan*, Release 2.1) was
built on release 2.0's routed database (DEF b1f72cf7..., the layout of
signoff-7) in four trials, each a run of ``make eco-final`` with the fixes
of the one before. The figures are the flow's, on its own extraction, unless
a line names a sign-off run.

Trial a: slews of tapped drivers
--------------------------------

The first stage joined 25 spares, routed the 53 changed nets on met1 to met3
with every other net held, and left no route or antenna violation. The
extraction showed slew violations wherever a tapped driver or a spare cell
drove a long new wire to the group that used it:

====================================  ============  =========================
driver                                slew at ss    new wire
====================================  ============  =========================
``_26672_`` (a21boi_2, word_below)    1.08 ns       233 um to the hit group
``_25807_`` (a22oi_1, ID term)        0.94 ns       124 um
``_25793_`` (a22oi_1, STATUS term)    0.91 ns       118 um
``spare_14_18_nand0``                 0.91 ns       275 um
``_25953_`` (status load)             0.76 ns       206 um
====================================  ============  =========================

A tapped driver farther than 60 um from its loads now goes through a
repeater of the group nearest the driver, a new net from a spare cell
farther than 100 um through the buffer nearest its source, and the NAND
input for a read data term is the one whose driver lies nearest a free cell.

Trial b: patches of the held nets
---------------------------------

The second stage (37 spares, 64 nets) still had three slew violations
(``spare_14_16_flop`` 0.90 ns, ``rebuffer3489`` 0.86 ns and a buffer that
the first repeater had to take 190 um away, 0.77 ns), since the long nets had
used up the repeaters near the register file. The groups' own logic now
takes their cells first and the long nets the repeaters that are left, and a
pair of inverters stands in for a used buffer. The merged layout's route
check also found a real violation::

    violation type: Metal Spacing
      srcs: net:eco_floor_hit_bus_2 net:u_select.half\[0\]\[75\]
      bbox = (2125.0950, 988.9100) - (2125.2800, 989.2100) on Layer met3

The box is a patch of the held net, written as ``RECT`` in the DEF, which
the path iterator leaves out, so the routing session had not seen it. That
session's count of 10,520 violations had named one held net each (6,356
met1 spacing, 3,408 met3 minimum area) and none of the changed nets. The
session now adds each path's patches from the wire decoder, and its own
count fell to 0. One changed net had also gone up to met4 through the
per-net layer range, which the router may leave for pin access, so the
session sets met3 as its top routing layer. The held shapes go before the
session writes its DEF, since some patches have sizes that special wiring
cannot express.

Trial c: antennas
-----------------

With the patches held the merged layout was clean of route violations and
had four antenna violations on long met3 stages (``eco_floor_hit_bus_4``,
``eco_floor_hit_no_load_2``, ``_3`` and ``eco_status_floor_hit_low_1``), and
the inverted status load, taken through a NOR gate joined as an inverter,
drove 190 um at 1.65 ns. The routing session now cures antennas with metal
bridges alone (5 jumpers on 4 nets), and the inverted status load comes from
inside the inverter pair that buffers the bus bit's tap. 34 spares, 61 nets,
no route, antenna, slew, load or fanout violation.

Trial d: repeater steps
-----------------------

The review of the plan (B-9) pointed out that the groups nearest equal split
points can leave long stages. The routed stages of trial c measured up to
619 um (``eco_floor_hit_no_load_1``) and 409 um (``eco_floor_hit_bus_4``),
inside the slew limit but not the plan's 300 um. Each step now goes to a
free repeater within 300 um (Manhattan) that brings the net nearer its end
and keeps near the straight line. A first try that only brought the net
nearer went along the north edge and stopped at the gap above CS1, where no
group lies within 300 um, so the steps now also keep near the straight line
and grow only where a gap leaves no choice. The steps are 189 to 239 um
between group centres.

Summary
-------

=============================  ====  ====  =====  =====
figure                         a     b     c      d
=============================  ====  ====  =====  =====
spare cells used               25    37    34     45
changed nets                   53    64    61     73
route violations, merged       0     1     0      0
antenna violations             0     0     0      0
slew violations (flow, ss)     5     3     0      0
worst setup, flow (ns)         +0.22 +0.22 +0.22  +0.22
worst hold, flow (ns)          +0.04 +0.04 +0.04  +0.04
=============================  ====  ====  =====  =====

Two sign-off runs with ``--only`` on trial c's layout passed every check:
eco2-probe (frozen, equiv, rtl, crossings) and eco2-layout (the nineteen
layout groups, DRC and LVS among them). Frozen counted 0 cells added,
removed, resized or moved and met4, via3, met5 and via4 unchanged,
equivalence proved 9,571 of 9,571 registers against the patched synthesis,
and crossings put 59 status-bus pairs under the qualified entry with none
unlisted. Trial c's database rebuilt from an emptied ECO build to the same
DEF and GDS digests.

The new paths on the flow's extraction of trial d: ``floor_hit`` D setup
+1.04 ns and hold +0.34 ns, the bus bit +6.03 and +0.28 ns, the copy +9.19 and
+0.37 ns (against the 12.12 ns crossing bound), ``reg_rdata[2]`` and ``[4]``
+16.3 and +15.9 ns at reg_clk.
