Runs
====

The table has one row for each run that decided something. Setup slack is
at the slow corner and hold slack at the fast corner unless the row names
another, both with the grade's derates and uncertainty, in ns. Each figure
comes from the run in the first column, and that run's record has the same
name.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - cells
     - area (um2)
   * - synth-sizing
     - synthesis, SHEAR 6, 8, 10
     - not timed
     - not timed
     - not timed
     - n/a
     - n/a
     - 29,788 / 30,217 / 31,123
     - 361,363 / 371,166 / 381,552 logic
   * - place-1
     - detailed placement, ideal clocks
     - +0.04
     - 0
     - +0.18 (ss)
     - n/a
     - n/a
     - 31,273 at synthesis
     - 3231.50 x 2020.96 core, 47.5% placed
   * - route-1
     - routed, GDS
     - +0.00 (flow), +0.190 (sign-off)
     - 0
     - +0.05 (flow), +0.046 (sign-off)
     - 0
     - 0 (router)
     - 42,324 logic
     - 526,939 logic, 48.3% of the core
   * - signoff-1
     - whole sign-off on route-1
     - +0.190
     - 0
     - +0.046
     - 0
     - 1 (npc.2)
     - 31,264 at synthesis
     - 526,940 logic
   * - route-2
     - routed, GDS, views at three corners
     - -0.01 (flow)
     - -0.02 (flow)
     - +0.09 (flow)
     - 0
     - 0 (router)
     - 42,488 logic
     - 536,762 logic, 48.4% of the core
   * - route-3
     - routed, GDS, partial sign-off
     - -0.12 (flow), +0.069 (sign-off)
     - not recorded
     - +0.09 (flow), +0.092 (sign-off)
     - 0
     - 0 (router)
     - 31,318 at synthesis
     - not recorded
   * - route-4
     - routed, GDS, views at three corners
     - +0.03 (flow)
     - 0
     - +0.10 (flow)
     - 3 edges by 1 track, free tracks left
     - 0 (router)
     - 31,932 at synthesis, 42,554 logic
     - 537,734 logic, 48.4% of the core
   * - signoff-2
     - whole sign-off on route-4, SIGNOFF PASS
     - +0.397
     - 0
     - +0.082
     - n/a
     - 0
     - 31,923 (sign-off count)
     - 537,734 logic
   * - trunk-study
     - trunk faults on a rebuild, one strap change tried
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 (router)
     - n/a
     - n/a
   * - clock-trials
     - clock tree stage to routed layout, 17 trials of the clock structure
     - +0.41 to -0.08 (flow)
     - 0
     - +0.05 to +0.09 (flow)
     - 0 to 3 edges
     - 0 (router)
     - 31,932 at synthesis
     - n/a
   * - route-5
     - routed, GDS, views at three corners
     - +0.08 (flow)
     - 0
     - +0.07 (flow)
     - 0
     - 0 (router)
     - 31,932 at synthesis, 44,717 logic
     - 582,969 logic, 49.1% of the core
   * - signoff-3
     - whole sign-off on route-5, SIGNOFF PASS
     - +0.096
     - 0
     - +0.055
     - n/a
     - 0
     - 31,923 (sign-off count)
     - 582,969 logic
   * - rebuild-1
     - make signoff from a clean checkout, SIGNOFF PASS, same layout as route-5
     - +0.096
     - 0
     - +0.055
     - 0
     - 0
     - 31,923 (sign-off count)
     - 582,969 logic
   * - release-1.0
     - make signoff and the release run on commit 2b64702, both SIGNOFF PASS, same layout as route-5
     - +0.096
     - 0
     - +0.055
     - 0
     - 0
     - 31,923 (sign-off count)
     - 582,969 logic
   * - cp-1
     - routed trial (clock-power), buffer trunk sized by load, gates of 16
     - +0.601 (sign-off)
     - 0
     - +0.065
     - -
     - -
     - 31,932 at synthesis
     - -
   * - cp-2
     - routed trial, inverter trunk, gate buffers, tap classes
     - +0.082 (sign-off)
     - 0
     - +0.059
     - -
     - -
     - 31,932 at synthesis
     - -
   * - cp-3
     - routed trial, balance round on the global routes, dropped
     - +0.07 (flow)
     - 0
     - +0.08 (flow)
     - -
     - -
     - 31,932 at synthesis
     - -
   * - cp-4
     - routed trial, no hold repair at the clock tree stage
     - +0.116 (sign-off)
     - 0
     - +0.068
     - -
     - -
     - 31,932 at synthesis
     - -
   * - cp-5
     - routed trial, input hold repaired on the extracted route
     - +0.205 (sign-off)
     - 0
     - +0.071
     - -
     - -
     - 31,932 at synthesis
     - -
   * - cp-6
     - routed trial, feed all inverters, one segment longer
     - -0.025 (sign-off)
     - not read
     - +0.072
     - -
     - -
     - 31,932 at synthesis
     - -
   * - cp-7
     - routed trial, hold repair aimed at the margin only
     - +0.907 (sign-off)
     - 0
     - +0.015
     - -
     - -
     - 31,932 at synthesis
     - -
   * - cp-8
     - routed trial, trunk report 43 faults
     - +0.21 (flow)
     - 0
     - +0.04 (flow)
     - -
     - -
     - 31,932 at synthesis
     - -
   * - cp-9
     - routed trial, leaf buffers at the centre, trunk report 15 faults
     - +0.48 (flow)
     - 0
     - +0.05 (flow)
     - -
     - -
     - 31,932 at synthesis
     - -
   * - cp-10
     - routed trial, nets behind gates as leaves, trunk report 27 faults
     - +0.70 (flow)
     - 0
     - +0.05 (flow)
     - -
     - -
     - 31,932 at synthesis
     - -
   * - cp-11
     - routed trial, clkbuf_16 delay stages, trunk report 5 faults
     - +0.09 (flow)
     - 0
     - +0.06 (flow)
     - -
     - -
     - 31,932 at synthesis
     - -
   * - cp-12
     - routed trial, inverter delay stages, trunk report 7 faults
     - +0.12 (flow)
     - 0
     - +0.05 (flow)
     - -
     - -
     - 31,932 at synthesis
     - -
   * - cp-13
     - routed trial, trunk repair in the ECO stage, trunk report clean
     - +0.709 (sign-off)
     - 0
     - +0.035
     - -
     - 0 (router)
     - 31,932 at synthesis
     - -
   * - cp-14
     - routed trial, far macro feed one stage earlier
     - +0.61 (flow)
     - 0
     - +0.05 (flow)
     - -
     - -
     - 31,932 at synthesis
     - -
   * - cp-15
     - routed, GDS, views, the layout kept for release 1.1
     - +0.630 (sign-off)
     - 0
     - +0.049
     - 0
     - 0 (router)
     - 31,932 at synthesis
     - -
   * - signoff-4
     - whole sign-off on cp-15 with the release 1.1 goals, SIGNOFF PASS
     - +0.630
     - 0
     - +0.049
     - 0
     - 0
     - 31,923 (sign-off count), 43,594 placed
     - 560,575 logic, 48.7% of the core
   * - release-1.1
     - make signoff on commit fc7d3f8, SIGNOFF PASS, same layout as cp-15
     - +0.630
     - 0
     - +0.049
     - 0
     - 0
     - 31,923 (sign-off count), 43,594 placed
     - 560,575 logic, 48.7% of the core
   * - eco-1
     - functional ECO on release 1.1's routed database, trial f of six
     - +0.20 (flow)
     - 0
     - +0.05 (flow)
     - 0
     - 0
     - 943 added, 247 removed, 7 resized, 0 moved
     - 566,263 logic, 48.8% of the core
   * - signoff-5
     - whole sign-off of release 1.2 (eco-1), SIGNOFF PASS, 30 checks
     - +0.438
     - 0
     - +0.049
     - 0
     - 0
     - 31,720 (sign-off count), 44,290 placed
     - 566,263 logic, 48.8% of the core
   * - probe-slew
     - electrical check alone on release 1.1 with a 0.20 ns clock-path limit: 0 pins over, the ``tool:`` row stays
     - not timed
     - not timed
     - not timed
     - n/a
     - n/a
     - 31,923 (sign-off count)
     - 560,575 logic
   * - release-1.2
     - make signoff from an empty build on 70836ba (both releases SIGNOFF PASS, same DEFs), then --release on 1d10add, SIGNOFF PASS, 31 checks
     - +0.438
     - 0
     - +0.049
     - 0
     - 0
     - 31,720 (sign-off count), 44,290 placed
     - 566,263 logic, 48.8% of the core
   * - outline-trials (band)
     - global route, LB2 in the band, no spare cells
     - +0.36 (flow, slow and fast)
     - 0
     - +0.08 (flow)
     - 0 edges after relief
     - not routed
     - 31,712 at synthesis
     - 2,947,531 with macros at synthesis
   * - outline-trials (row)
     - global route, LB2 in the north row, CS1 in the band
     - +0.30 (flow, slow and fast)
     - 0
     - +0.09 (flow)
     - 0 edges after relief
     - not routed
     - 31,712 at synthesis
     - 2,947,531 with macros at synthesis
   * - outline-trials: pre-spare
     - routed, sign-off timing, electrical, clocks, power, IR (clocks fail: 167 ps at tt)
     - +0.441
     - 0
     - +0.061
     - 0
     - 0 (router)
     - 31,712 at synthesis
     - 559,236 logic
   * - outline-trials: spare-1
     - routed with 140 spare groups, sign-off subset (electrical fails: 0.7745 ns)
     - +0.578
     - 0
     - +0.062
     - 0
     - 0 (router)
     - 1,540 spare cells added
     - 568,097 logic
   * - outline-trials: spare-3
     - port-rooted trees buffered at the pin, sign-off electrical, slack, clocks
     - +0.543
     - 0
     - +0.065
     - 0
     - 0 (router)
     - as spare-1
     - not read
   * - skew-trials: skew5
     - tap trim, sign-off parasitics and power only (local skew 0.335 ns)
     - not run
     - not run
     - not run
     - 0
     - 0 (router)
     - 772 delay cells
     - not read
   * - release-2.0: gap-1
     - gap straps and trim, sign-off subset (hold fails: -0.014 ns)
     - +0.442
     - 0
     - -0.014
     - 0
     - 0 (router)
     - as spare-1
     - not read
   * - skew-trials: signoff-6
     - whole sign-off with --record, SIGNOFF PASS, 29 checks; own clock report 0.661 ns, layout not kept
     - +0.442
     - 0
     - +0.046
     - 0
     - 0
     - 31,703 (sign-off count)
     - 568,890 logic
   * - skew-trials: skew8
     - two balance rounds, no trim, on the final grid (local skew 0.403 ns)
     - +0.414
     - 0
     - +0.062
     - 0
     - 0 (router)
     - 656 delay cells
     - not read
   * - release-2.0: signoff-7
     - whole sign-off with --record of release 2.0 (27342a0), SIGNOFF PASS, 29 checks
     - +0.414
     - 0
     - +0.062
     - 0
     - 0
     - 31,703 (sign-off count), 44,076 placed
     - 564,032 logic, 59.8% of the core with macros and taps
   * - release-2.0
     - --release on signoff-7's layout (SIGNOFF PASS, 30 checks), then make signoff from an empty build on 7fbbea4 (SIGNOFF PASS, 29 checks, same DEF and GDS)
     - +0.414
     - 0
     - +0.062
     - 0
     - 0
     - 31,703 (sign-off count), 44,076 placed
     - 564,032 logic, 59.8% of the core with macros and taps
   * - eco-2: trial a
     - release 2.1's change, 25 spares, 53 nets on met1 to met3 (flow)
     - +0.22 (flow)
     - 0
     - +0.04 (flow)
     - 0
     - 0
     - 25 spares used
     - no cell added
   * - eco-2: trial d
     - repeater steps within 300 um, 45 spares, 73 nets (flow)
     - +0.22 (flow)
     - 0
     - +0.04 (flow)
     - 0
     - 0
     - 45 spares used
     - no cell added
   * - release-2.1: signoff-8
     - whole sign-off with --record of release 2.1 (4c2e1ca), SIGNOFF FAIL on coverage, bench, mutants and gatesim open, all four for floor_resets; 26 checks passed
     - +0.414
     - 0
     - +0.054
     - 0
     - 0
     - 31,953 (sign-off count), 44,076 placed
     - 564,032 logic
   * - eco-3: trial a
     - counter chain along the north edge; stopped, no clk leaf within reach of bit 0
     - not timed
     - not timed
     - not timed
     - n/a
     - n/a
     - none joined
     - no cell added
   * - eco-3: trial e
     - counter on five groups, two flops on clock-gate taps, 47 nets (flow); whole sign-off passed, local skew 0.645 ns at ss
     - +0.414
     - 0
     - +0.054
     - 0
     - 0
     - 73 spares and a tie output used
     - no cell added
   * - release-2.2: signoff-9
     - whole sign-off with --record of release 2.2 (55484d0), SIGNOFF PASS, 30 checks; local skew 0.403 ns
     - +0.414
     - 0
     - +0.054
     - 0
     - 0
     - 75 spares and a tie output used, 31,802 synthesized
     - 564,032 logic
   * - release-2.3: layout b
     - new layout of release 2.3 with the K and configuration mends and the port buffers (290ffeb), sign-off timing, layout and logic groups pass; local skew 0.409 ns
     - +0.387
     - 0
     - +0.055
     - 0
     - 0
     - 32,141 synthesized
     - 555,286 logic
   * - release-2.3: signoff-10
     - whole sign-off with --record, phase from the slot (8cad584), SIGNOFF PASS, 29 checks; trunk report failed on one trunk
     - +0.685
     - 0
     - +0.061
     - 0
     - 0
     - 31,574 synthesized
     - 563,910 logic
   * - release-2.3: signoff-11
     - whole sign-off with --record of release 2.3 (ffcbdf4, bench of 4472872), SIGNOFF PASS, 29 checks; local skew 0.479 ns
     - +0.685
     - 0
     - +0.061
     - 0
     - 0
     - 31,574 synthesized, no spare used
     - 563,910 logic
