signoff-1: first whole sign-off run
===================================

We ran ``signoff run signoff/asansol_epi.toml -j 10`` on the layout of
route-1, in both modes at the slow, typical and fast corners. It took 65
minutes, 52 of them in the DRC deck, and ended in SIGNOFF FAIL with 25 checks
passed. The figures line::

    figures: bench_cycles_per_kpixel=4000 bench_row_latency_cycles=33 
    synth_cells=31264 die_area_um2=6.6424e+06 core_area_um2=6.5307e+06 
    cell_area_um2=5.2694e+05 wire_length_um=2.1471e+06 power_mw=177.05 
    period_ns=12.12 setup_slack_ns=0.19039 hold_slack_ns=0.046131 
    timed_endpoints=48420 exceptions=10 excepted_endpoints=9694 
    max_delays_ns=12.12

Checks that failed, with the report lines::

    FAIL  structure    5 of 6 items passed, 56 s
            fail unread_input: 22 unread inputs not listed under [[allow]] what = "unread_input": reg_addr[0], reg_addr[1], reg_wdata[12], reg_wdata[1
    FAIL  electrical   17 of 19 items passed, 506 s
            fail slew/func/ss_100C_1v60: 25 pins over; worst reset_tree_0_3_481/A 1.143 ns (at most 0.75), reset_tree_0_3_482/A 1.137 ns (at most 0.75
            fail slew/shift/ss_100C_1v60: 25 pins over; worst reset_tree_0_3_481/A 1.143 ns (at most 0.75), reset_tree_0_3_482/A 1.137 ns (at most 0.7
    FAIL  lvs          8 of 9 items passed, 1898 s
            fail gds/macros: 1 macros differ from their own GDS files: sky130_sram_2kbyte_1rw1r_32x512_8
    FAIL  drc          3 of 4 items passed, 3909 s
            fail rule/npc.2: 1 of 'npc.2 : min. npc spacing, should be manually merged if less than : 0.27um' at (1280.10, 1133.04) in asansol_epi
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for asansol_epi: run once with --record, and commit it

Each failed check got a fix in a separate commit before route-2:

=============  ==============================================================
check          fix
=============  ==============================================================
structure      the register port's unused address and write-data bits listed
               as unread inputs, with the register map as the reason; passes
               on route-2 (part2 run)
electrical     core reset tree rebuilt with fan-out 4 and buf_16 above the
               first branch level; not yet read by a sign-off run
lvs            the stream takes the SRAM's own layout by name; not yet read
               by a sign-off run
drc            and2_0 kept out of synthesis and repair (route-2); not yet read
               by a sign-off run
record         needs a whole run with ``--record``
=============  ==============================================================

Findings of the design review that this run shows closed on route-1:
DR-5 by gatesim (16 of 16, each reset at several points of the cycle), DR-8
by electrical (no slew item on an unlisted macro pin, and the only slew
misses were on the reset tree), DR-9 by power (177 mW) and ir, DR-10 by sdc
(23 of 23). The mutation check passed its bars with three survivors. One of
them (window priming without reset) has been caught by the bench since.
