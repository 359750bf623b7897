trunk-study: why clock trunks leave met4 and met5 at double width
=================================================================

The trunk report fails on each routed layout so far (323 faults on route-2,
207 on route-4). We looked for the cause on a rebuild of the route-3 flow
files at 4 threads (349 faults, 2.1 mm), in a separate build folder. Net
names below are from that rebuild.

Two causes showed up.

* Met5 is the only horizontal trunk layer, and the power-grid step lays one
  trunk track between each pair of met5 straps (13.6 um apart). In the
  middle of the die some 16 clock-gate trees of the lanes overlap, each
  500 um wide. Already the first global route gives 172 of 401 trunk nets
  guides below met4 away from their pins (6.8 mm of met3, 1.0 mm of met2).
  With unlimited capacity that count drops to 0, and met5 trunk demand
  reaches 1.24 times the tracks over x 1000 to 1300 um. The detailed router
  lifts most of it back onto met4 and met5, but off the guides and at
  minimum width where the double-width wire does not fit. Its log says that
  887 um of 48 nets lost their rule and 33 nets missed their layers.
* The detailed router mends antennas with metal bridges. With antenna repair
  skipped in the router, the trunks were the same apart from one net, which
  then lost 218 um of wrong-way met3 in the west channel.

No fault is a misreading of the script. Each width fault is at the minimum
width (0.30 um on met4, 1.60 um on met5), and about 25 segments (105 um)
that start within 0.7 um of a buffer pin are tapers at pin access that run
a little over the report's 3 um reach.

We tried met5 straps of 3.2 um at 54.4 um (the same metal) with trunk tracks
at a quarter of the strap step, three between each pair of straps. Faults
fell from 349 to 175, and the trunk faults that the router made fell by 73%.
But the faulted length rose from 2115 to 2290 um, because the antenna bridges
then moved long runs of two trunks to met2 and met3 (778 and 820 um), and
setup read -0.33 ns against -0.12 ns in the flow. We could not tell that
change from run-to-run variation of the tree. Diodes on the trunk nets before
the route made it worse (206 faults, 2.1 mm of met3), and were dropped.

=========================================  ==================  ==================
figure                                     rebuild of route-3  wider met5 straps
=========================================  ==================  ==================
trunk faults                               349                 175
faulted trunk length (um)                  2115                2290
setup WNS (flow, ns)                       -0.12               -0.33
=========================================  ==================  ==================

Neither change was taken into the flow. What is left to try is wider met5
trunk capacity together with diodes placed on the trunk nets before fill, so
that the router need not bridge them. IR drop and the grid checks were not
run on the wider straps.
