clock-trials: a planned clock structure in place of the tree builder
====================================================================

The sign-off of route-4 passed, but three requirements that sign-off does
not judge failed: clock-net slew (46 pins over 0.40 ns at ss on sign-off's
parasitics), the trunk rule (207 trunk segments off met4 and met5 at double
width) and one gcell edge over capacity (DR-7). These trials replaced the
stock tree, step by step, with the structure that the plan now describes
(*Asansol-EPI design plan*, Clock structure). Each trial ran the layout from
the clock tree stage on, in a separate build folder at 8 threads (7 for the
second of a pair run side by side), from the netlist of route-4 (31,932
cells). The figures come from the flow: slack after the ECO stage at ss
(setup) and ff (hold), the trunk report, and the clock slew check on the
flow's parasitics at ss, ff and tt. Trunk faults are counted with the
report's pin access as it stood in each trial (3 um up to clock-2, 10 um
from clock-3, tapers within 25 um from clock-10).

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - setup / hold
     - trunk faults
     - clock-net slew at ss
     - what it showed
   * - clock-1
     - gate copies (32 registers, 120 um); planned trunk to 32 taps; tree
       builder for the leaf trees below taps and gates
     - +0.39 / +0.08
     - 81 (0.9 mm)
     - 40 pins over, worst 0.491
     - tap latencies 0.31 to 0.97 ns apart; a tap's clkbuf_16 overloaded
       by the tree builder's spread of leaf buffers; far antenna diodes
   * - clock-2
     - 64 taps; a diode at each load of trunks over 100 um
     - +0.05 / +0.09
     - 68 (0.18 mm)
     - not run
     - worst path launched 0.88 ns after its capture across two taps
   * - clock-3
     - tap balance by stages of clkbuf_4; pin reach 10 um
     - +0.23 / +0.09
     - 38
     - 97 over, worst 0.462
     - the top segment (635 um) took 0.248 pF, not the 0.14 pF estimated
   * - clock-4
     - 128 taps, 400 um segments, sdlclkp_4 gates
     - +0.04 / +0.09
     - 28
     - not run
     - insertion grew to 6.2 ns; balance took latency below the tap, not
       arrival, so taps stayed 1.1 ns apart
   * - clock-5a, 5b
     - balance by arrival in two rounds; trunk priced at 0.22 fF/um
     - +0.03 / +0.09
     - 28, 39
     - 96 and 18 over
     - taps met in 0.22 ns, but the tree builder's own nets above the leaves
       stayed over 0.40 ns
   * - clock-6a, 6b
     - no tree builder: taps drive the gates and one leaf buffer each
     - +0.01, +0.05
     - 14, 51
     - 144, 139 over
     - 2,024 register pins over 150 ps at tt: gate copies of 16 registers
       and leaf buffers of 17 are too many
   * - clock-7a, 7b
     - gate copies of 8 registers within 40 um; leaf buffers of 12 within
       80 um; branching 2-2-2-2-8 and 2-2-2-2-2-4
     - -0.08, -0.05
     - 64, 22
     - 179, 162 over
     - tt passes; taps of 20 gate pins over 0.5 ns at ss; port paths lose
       about 0.17 of the insertion delay to the clock derates
   * - clock-8a, 8b
     - 256 regions (2-2-2-2-16 and 2-2-2-4-8)
     - +0.10, +0.27
     - 296, 120
     - 78, 12 over
     - sixteen buffers at one branch point crowd the router
   * - clock-9
     - shared balance stages; several taps in a crowded region; global
       route with 100 congestion rounds
     - +0.19 / +0.08
     - 73
     - 48 over
     - more rounds end at the same edge; a branch net ran 529 um of met3 in
       the west channel to a macro's clock pin
   * - clock-10a, 10b
     - taps and leaf buffers at the region centre; cells under an edge over
       capacity get room
     - +0.24, +0.09
     - 34, 17
     - pass, worst 0.370 and 0.395
     - the worst clock pin is a macro's write-port clock at its outer corner
   * - clock-11a, 11b
     - branch buffers a quarter of the way to their child; far macro clock
       pins get their own buffer and repeaters
     - +0.13, +0.11
     - 19, 47
     - not run
     - the router's antenna cure moved 3 to 4 trunks to other layers: a
       clkbuf_4 input takes only 50 um of met4
   * - clock-12a, 12b
     - delay stages of clkbuf_16; the router takes the trunks first
     - +0.06, +0.08
     - 9, 2
     - 3 over, worst 0.408
     - a repeater segment round a macro's corner ran longer than 400 um
   * - clock-13a
     - repeaters every 300 um towards macro clock pins; rows 12 um from the
       macros
     - +0.07 / +0.07
     - 0
     - pass, worst 0.312
     - the first global route left 2 edges over capacity; one round of room
       for the cells under them left none
   * - clock-13b
     - as 13a with the rows at the 5 um halo
     - +0.41 / +0.05
     - 2
     - pass
     - one edge over capacity at LB2's east face stays after every round

Sign-off's timing groups (slack, clocks, electrical) were run on clock-10a
and all passed, with setup +0.355 ns, hold +0.079 ns and clock-pin slew at tt
130.9 ps. Our clock slew check on the parasitics of that run read 0.393 ns at
ss, at the write-port clock pin of LB3, which led to the macro feeds of
clock-11. The other trials have no sign-off figures.

Findings carried into the flow:

* The tree builder prices its nets above the leaves at the kit's 0.15
  fF/um, while the double-width trunks extract at about 0.22 fF/um, and it
  leaves their slew to the taps. The planned structure sizes each net itself
  and needs no tree builder.
* A gate copy can drive its registers directly only at 8 registers within
  40 um (sdlclkp_4, 0.13 ns at tt). At 16 the tt clock-pin limit fails.
* Each trunk level costs about 0.25 ns of insertion, and each nanosecond
  of insertion costs port paths about 0.17 ns under the grade's clock
  derates. The trunk therefore has five levels, and the last one fans out
  eight ways.
* Buffers of one branch point stand apart, tapers of the router within
  25 um of a pin count as pin access, and only clkbuf_16 inputs hang on a
  trunk.
* Extra rounds of global routing stop at the same edge, which is always a
  gcell against a macro face or inside a register array. Rows 12 um from the
  macros and room for the cells under a remaining edge cleared it.

The layout of this flow, built from the committed files, is route-5.
