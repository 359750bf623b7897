Asansol-EPI design review
=========================

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and who worked concrete cases through it. A second
review of the plan added the cases R2-1 to R2-5. The clock structure of
release 1.1 was reviewed the same way before its layout was built, which added
C-1 to C-8. Each row gives the failing
case, its severity, the fix now in the specification, and the test or run
that checks it. A name in the last column is a run of the top-level
testbench (``+test=NAME``) or a flow or sign-off run recorded in ``runs/``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - id
     - severity
     - failing case
     - fix
     - test or run
   * - DR-1
     - high
     - A core reset alone in mid-row with the source still running, or a
       repeated view, lets a set mix views of two rows, and every later set
       stays skewed.
     - Views arrive in order 0 to 8. A wrong view or misplaced ``in_last``
       sets a sticky error and the input drops words to the next ``in_last``
       of view 8. After a core reset the input expects view 0, word 0.
     - ``order``, ``resets``
   * - DR-2
     - high
     - A toggle-based configuration crossing loses or keeps a write depending
       on how many writes came before a reset.
     - Four-phase handshake with a held bus, requested after every write and
       after either reset, applied at the next frame start.
     - ``resets``, ``config`` (one and two writes across each reset, writes
       near a frame start)
   * - DR-3
     - medium
     - A window sized from view 8 alone misses view 0's samples at s = 0, and
       priming too few words misses column 0 at SHEAR = 10.
     - Window x-SHEAR to x+SHEAR+2, priming words 0 to (SHEAR+2)/4.
     - ``edges`` at the design's SHEAR, the SHEAR 6, 8 and 10 regression, and
       the select-index assertion in ``epi_window`` (seen to fire on a window
       one position short)
   * - DR-4
     - medium
     - With ``scan_mode`` free, a synchronizer stage in a chain resets the
       core while shifting, and in functional mode the bypass stays live.
     - Case analysis holds ``scan_en`` and ``scan_mode`` at 0 in func and at 1
       in shift. Synchronizer flops stay off the chains.
     - scan shift simulation, sign-off crossings and timing in both modes
   * - DR-5
     - medium
     - An asynchronous reset drops ``in_ready`` and ``out_valid`` anywhere in
       the cycle, inside the neighbours' setup windows.
     - Both resets are synchronized on assertion and release.
     - ``resets``; gate-level simulation with resets at several points of the
       cycle, passed in signoff-1, signoff-2 and signoff-3 (gatesim, 16 of 16)
   * - DR-6
     - high
     - The first stage budget left out clock to Q, scan setup and the trunk
       derate spread, so seven-level stages fail at ss.
     - Stage budget of about 9.2 ns (6 levels, 5 with a long hop), a transit
       register for the crossbar, latency recounted.
     - placed trial netlist within 0.6 ns of the period; full timing after the
       clock tree, met in signoff-2 (setup +0.397 ns, hold +0.082 ns) and in
       signoff-3 with the planned clock trees (setup +0.096 ns, hold
       +0.055 ns)
   * - DR-7
     - high
     - Line-buffer write faces turned flush to the core edge leave about 40
       nets a macro with few or no met3 tracks.
     - Every macro face with signal pins keeps a 40 um channel to the core
       edge.
     - CI floorplan check, and global route with no overflow on any edge,
       the write buses included. In route-5 the 235 write-bus nets took
       65.6 mm of global route against 59.1 mm of half perimeter, with the
       rows 12 um from the macros and the cells under any edge left over
       capacity given room (route-4 had left one write-enable net on an edge
       one track over).
   * - DR-8
     - medium
     - The macros' 0.04 ns slew limit on address and mask pins is met by no
       cell, and repair stops on it.
     - Run-time Liberty copy without that limit; the pins are listed as macro
       pins held to the SDC's 0.75 ns.
     - sign-off timing with no slew item on those pins, held in signoff-1,
       signoff-2 and signoff-3 (no slew miss at all in the last two)
   * - DR-9
     - low
     - The IR budget counted 8 mW a macro, but sign-off adds it to the
       Liberty's clock power.
     - Kept 8 mW on top, and the grid is sized for the reported total.
     - sign-off power and ir, passed in signoff-1 (177 mW), signoff-2
       (177.9 mW, 1.07% drop) and signoff-3 (199.1 mW, 1.24% drop)
   * - DR-10
     - low
     - A 0.95 early derate on all cells gives the typical-only macros less
       than the required 10%.
     - 0.90 early and 1.166 late on the macros.
     - sign-off sdc check, passed in signoff-1, signoff-2 and signoff-3
       (23 of 23)
   * - DR-11
     - medium
     - A truncating recursion never rises the last 2^K - 1 steps, so a
       hypothesis with steady cost 40 stays at 37 and beats one at 38.
     - Round toward C: add 2^K - 1 before the shift when C > A.
     - ``config`` (step up, step down and the two-hypothesis case at K = 2)
   * - DR-12
     - low
     - A source that re-reads its SRAM, released two cycles before the row
       end, leaves one bubble a row.
     - The held completing word is released when three issue cycles are left.
     - ``workload``: column 0 of each row exactly 2048 cycles apart, and
       ``cycles_per_kpixel`` 4000
   * - DR-13
     - low
     - Interleaved lanes make every select span the whole shear range.
     - Contiguous groups: lane L takes hypotheses 4L to 4L+3.
     - first synthesis, window and lane area

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - id
     - severity
     - failing case
     - fix
     - test or run
   * - R2-1
     - high
     - When column issue resumes after a credit stall at an arbitrary cycle,
       the cost-slice read of the new column can land on the write of the
       previous one on port 0.
     - Columns are issued only on a free-running four-cycle slot, so the read
       and write phases are fixed.
     - ``stalls`` (output stalls of 1 to 8 cycles in mid-row, rows not
       held), and an assertion in ``epi_aggregate`` that a read never meets
       a write
   * - R2-2
     - high
     - After a discarded set the windows keep that set's first words and use
       them for the next row.
     - A discarded set clears the written and primed state of every view;
       the windows prime again from the replacement set.
     - ``order``
   * - R2-3
     - medium
     - A discarded set or a core reset alone moves every later frame
       boundary, and nothing in the stream resynchronizes it.
     - A discarded set that began in order counts as a row. After a core
       reset alone the first set completed is row 0 of a frame. The source
       then starts a new frame, or, where it ran on through the reset, the
       host restores the boundary at the end of the source's frame with
       RESTART (*Asansol-EPI interface*, Core reset alone).
     - ``order``, ``resets`` (source restarts its frame; source runs on and
       the host follows the procedure; a set discarded from its first word)
   * - R2-4
     - medium
     - A core reset shorter than a reg_clk cycle is missed by the register
       side, and the core stays on defaults.
     - A configuration-needed flag set by core reset, held until the core
       takes a configuration, and crossed as a level.
     - ``resets`` (two-cycle core reset after a FRAME_ROWS write), and the
       register file's unit bench at 48 points across a crossing
   * - R2-5
     - low
     - The drop rule was ambiguous when the faulty word is itself view 8's
       ``in_last``: one reading drops a whole extra row.
     - Such a word ends the discarded set, and the next word is expected to
       be view 0, word 0.
     - ``order`` (early ``in_last`` at word 100 of view 8, and word 127 of
       view 8 as the first word after a core reset)

Clock structure review
----------------------

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - id
     - severity
     - failing case
     - fix
     - test or run
   * - C-1
     - high
     - The register clock-pin aim of 0.11 ns is set at tt. At ss the same
       loads give 0.17 ns, over 150 ps.
     - None needed. The 150 ps limit on register clock pins is judged at tt,
       as sign-off judges it, and every clock net is held to 0.40 ns at ss and
       ff. The plan now names the corner of each limit. The aim was lowered to
       0.10 ns at tt for routed wire that the estimate misses.
     - ``make check-clock-slew`` (tt register pins, ss and ff clock nets)
   * - C-2
     - high
     - 3.9 ns of late insertion delay plus clock to Q leaves the ``in_ready``
       output 0.8 ns short of its 7.9 ns output delay.
     - None needed. Port budgets are measured from the mean clock arrival, so
       the insertion delay cancels apart from a register's offset from the
       mean and the derate spread. The Budgets section now says so.
     - sign-off slack (``in_ready`` and every port path)
   * - C-3
     - medium
     - The first level of halves carries 858 um of trunk and 0.27 pF, so its
       slew is 0.29 ns at ss, not the 0.22 ns of a 600 um segment. One
       inverting repeater there would make the inverters odd.
     - The segment budget now applies from a driver to its branch point, and
       the plan gives the 0.2 to 0.3 pF and 0.25 to 0.3 ns of the nets at
       the branch points. Every level above the regions has the same segment
       count, and the feed takes one segment more where the inverters would
       be odd.
     - ``make check-clock-slew`` (ss), ``Trunk clk`` line of the clock tree
       stage log (segments by level, feed repeaters)
   * - C-4
     - medium
     - The stage budget counts 0.29 ns of derate spread, where the unshared
       clock path of the new tree gives up to 0.49 ns, and the balance
       leaves up to half a stage of skew.
     - Stages are rounded to the nearest count. The stage budget now counts
       0.21 to 0.49 ns of derate spread and 0.14 ns of balance residue.
     - sign-off slack at ss, ``make clock-report`` (local skew)
   * - C-5
     - medium
     - Hold at ff between flops that share little of the tree (0.31 ns needed
       against 0.19 ns of clock to Q) has no plan.
     - None needed in the plan. Hold is repaired at both corners in the clock
       tree, global route and ECO stages, aimed at the margin only.
     - sign-off slack (hold at every corner in both modes), hold buffers in
       the run record clock-power
   * - C-6
     - medium
     - The nets from a tap to its leaf buffers lie before the last buffer
       level and so are trunks, but the plan could be read to end the trunk
       at the taps.
     - The plan now says that those nets are trunks. They are routed at
       twice the width on met4 and met5, and are short since the tap and
       its leaf buffers sit at the region's centre.
     - ``make trunk-report``
   * - C-7
     - medium
     - A far macro pin 760 um round its macro takes 1.41 ns from the region's
       branch net, against 1.11 ns for a tap, gate and buffer, so it can be
       the latest pin, which the balance cannot mend. A clkbuf_4 macro buffer
       carries only 246 um of met5 under the antenna rule.
     - The feed starts one stage earlier, at the net above the region's
       branch buffer, with 300 um segments. Macro buffers take at least a
       clkbuf_8 (about 700 um with its diode).
     - ``make clock-report`` (macro clock pins), ``make check-clock-slew``,
       sign-off antenna
   * - C-8
     - low
     - Pins between 80 and 200 um from a region's centre fit neither the
       leaf-buffer reach nor the far-pin rule.
     - None needed. The 80 um is the span of a leaf buffer's group, not its
       distance from the centre. A leaf buffer at the centre drives its
       group wherever it lies in the region and is sized to that load.
     - ``make check-clock-slew`` (tt register pins, ss clock nets)

Release 1.2 review
------------------

The plan's section on release 1.2 (the confidence floor as an ECO) was
reviewed from the requirements and the plan alone, before the ECO was built.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - id
     - severity
     - failing case
     - fix
     - test or run
   * - E-1
     - high
     - If synthesis puts each enable into a clock gate, copying only the data
       cones and hanging the new flops on free leaves makes them load on
       every edge (TUNING[23:16] would follow any write).
     - None needed. Synthesis infers no clock gate here, so each load
       condition is a hold mux in the copied cone. The plan now says so.
     - sign-off equiv and rtl on the ECO's layout, ``floor_frames``
   * - E-2
     - high
     - A reset net chosen by distance alone can put a clk flop of the
       register file on the register reset, so a register reset would clear
       the core's pending floor.
     - A new flop takes the reset tree of an existing register on the same
       reset net in the patched netlist, and the nearest net of that tree
       only.
     - sign-off equiv (resets) and crossings, ``floor_resets``
   * - E-3
     - medium
     - What a core reset alone or a register reset alone does to the floor
       is not stated.
     - The interface and the plan now state both.
     - ``floor_resets``
   * - E-4
     - medium
     - The copied division step is unsized, the compare fans out to 16
       zeroing gates, and the ``out_ready`` path gains a level, so the quoted
       slack does not carry over.
     - The compare now uses the signs of the last step's trial subtractions
       and does not wait for ``out_ready``, which only loads the register.
       The repair aims at 0.30 ns.
     - run eco-1 (setup at ss, east port budget in sign-off slack)
   * - E-5
     - medium
     - Two clock pins and a spur can push a leaf past the 150 ps clock-pin
       limit, and a leaf's existing flops move with it.
     - Leaves are chosen by the load their buffer was sized for. Seven leaf
       buffers that had no room took the next size in place.
     - ``make eco-own-checks`` (clock slew), sign-off clocks and slack on the
       whole layout
   * - E-6
     - medium
     - Repairs that resize or move cells of release 1.1, and fill put back
       in other places, would fail the frozen placement check.
     - Cells of release 1.1 are locked and held from resizing through the
       repairs. Only the seven leaf buffers are resized in place, and the
       removed cells are listed. The frozen check does not count fill.
     - sign-off frozen (cells_moved 0)
   * - E-7
     - medium
     - The nearest clk flop can be a synchronizer, which is on no chain, and
       bits that pick the same neighbour have no order.
     - The nearest chained flop of the clock is used, in name order, and
       the chain listing is written again.
     - ``make eco-scan-shift`` (8 chains, 9,553 flops)
   * - E-8
     - medium
     - Equivalence with the patched netlist alone copies a synthesis fault
       into the pass.
     - Sign-off's rtl check also compares the ECO's netlist with the patched
       RTL. Both hold ``scan_en`` at 0.
     - sign-off equiv and rtl
   * - E-9
     - medium
     - The section names no test of the floor, and no case where the next
       row starts while the previous row's last words are in flight.
     - Four bench runs written from the interface. ``floor_frames`` runs
       rows back to back with a new floor each, holds pixel 510 under
       back-pressure and keeps the FIFO full across a row start.
     - ``floor_zero``, ``floor_frames``, ``floor_values``, ``floor_resets``
   * - E-10
     - low
     - The credit count, the load condition and the clock of the register
       file's paths are loosely worded.
     - Reworded.
     - none
   * - E-11
     - low
     - 31,878 cells against 31,932 before suggests the synthesis run missed
       the 5% margin.
     - None needed. The same run on the frozen RTL gives release 1.1's
       netlist bit for bit. The final patch gives 31,729 cells.
     - ``make eco-synth``
   * - E-12
     - low
     - "Wires on every layer" contradicts the met5 rule.
     - Reworded: signals on met1 to met4.
     - ``make eco-own-checks`` (met5 check)

Release 2.0 review
------------------

The release 2.0 targets were first reviewed against the budgets, which gave
A-1 to A-8, and the fixes went into the specification before the work
started. The plan's release 2.0 section was then reviewed from the
requirements and the plan alone, before the outline was fixed, which gave
A-9 to A-19.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - id
     - severity
     - failing case
     - fix
     - test or run
   * - A-1
     - high
     - Folding release 1.2's patches against release 1.1's bench, model and
       design list fails the lock check, and keeping them fails every run on
       the ID version and TUNING[23:16].
     - The limits now hold release 1.2's bench and model and all twelve
       runs. rtl/ is byte-equal to the patched copy that release 1.2
       synthesized.
     - CI's lock, design and bench checks; signoff-7 (lock, design, bench)
   * - A-2
     - high
     - Release 1's 46% starting utilization at 1.6:1 needs a 6.5 mm2 core
       for 3.0 mm2 of cells and macros, which no die of 5.3 mm2 holds.
     - Release 2.0's outline is its own target (at most 5.4 mm2, 1.6:1 to
       1.9:1, about 57%), and the floorplan check holds it.
     - ``make check-floorplan`` (outline items); sign-off's die goal in
       signoff-7
   * - A-3
     - high
     - The band was counted with the edge channels in it. It is the core
       height less 913 um, and the strips beside LB2 fall to about 195 um.
     - Band recomputed. Both arrangements judged at global route before the
       outline was fixed.
     - outline-trials; detailed route with no overflow (signoff-7 routing)
   * - A-4
     - low
     - 77 north pins need about 150 um at 2 um spacing, more than the
       centre column gives.
     - The north stretch reaches 80 um over LB1 and CS0.
     - ``make check-floorplan`` (pin sides and order); floorplan stage
   * - A-5
     - low
     - Fewer met4 straps cross the macro rows, so the drop can rise to 1.5
       to 1.8% although the die shrinks.
     - Grid estimated at placement, one more strap of each net in every gap
       and edge channel.
     - ``make ir-estimate``; sign-off ir in signoff-7
   * - A-6
     - low
     - About 100 spare flops on clock leaves cost about 0.7 mW against
       0.2 mW of headroom on the power goal.
     - Spare flop clock pins tied low.
     - ``make check-floorplan`` (spares.clock); sign-off power and goals in
       signoff-7
   * - A-7
     - low
     - A die 0.09% under a 5.3 mm2 goal fails with one more row.
     - The outline is given in whole rows and sites with its margin.
     - Floorplan stage; sign-off's die goal in signoff-7
   * - A-8
     - low
     - The limits' comment and the aspect range were wrong.
     - Comment corrected, aspect 1.6:1 to 1.9:1.
     - ``signoff validate`` on the limits (run by every sign-off run)
   * - A-9
     - high
     - With 8 straps of each net across each macro row, a strap model gives
       about 38 mV of static drop in the rows alone, over 2% of 1.8 V.
     - One more strap of each net in every gap and edge channel, cut back in
       the band. The placed estimate fell from 1.81% to 1.37%.
     - ``make ir-estimate``; sign-off ir in signoff-7
   * - A-10
     - medium
     - The targets table left out utilization while saying that every limit
       of release 1.x holds.
     - The plan states the outline as release 2.0's own target, replacing
       the 46%.
     - ``make check-floorplan`` (outline.utilization)
   * - A-11
     - medium
     - The same tree with the same settings will miss the 0.40 ns local skew
       target again.
     - Taps trimmed on the extracted route in several ways (run record
       skew-trials). None held on the final grid, so the trees keep the two
       balance rounds and the target stays listed as missed (0.403 ns).
     - skew-trials; ``make clock-report`` on signoff-7's parasitics
   * - A-12
     - medium
     - A spare flop clocked by a metal-only change can overload its leaf, and
       the rule named neither the clock nor an ungated leaf.
     - The plan names an ungated leaf of the flop's clock and asks the change
       to check the leaf's slew and skew.
     - None in this release: no change uses a spare flop yet.
   * - A-13
     - medium
     - Synthesis can merge out_held into out_valid, and out_held's reset was
       not stated.
     - out_held resets with out_valid, and synthesis keeps every register.
     - Sign-off rtl check in signoff-7 (pairs each register with a flop);
       out_valid's clock-to-output in the Liberty views (release-2.0)
   * - A-14
     - low
     - A square grid of groups lands in the narrow channels only by chance,
       so cells there can be 455 um from a group.
     - Fill groups wherever a row point is more than 145 um from one.
     - ``make check-floorplan`` (spares.reach, spares.pitch)
   * - A-15
     - low
     - Tied-clock spare flops are unclocked endpoints, off every chain and
       without an RTL twin.
     - The scan stitch skips them. Sign-off's constrained and equivalence
       checks and the equivalence run of CI pass with them in.
     - signoff-7 (constrained, equiv, rtl); ``make equiv``; scan shift
   * - A-16
     - low
     - The strap table's release 1 total read 17 where its rows add to 16.
     - Corrected.
     - none
   * - A-17
     - low
     - The pins section named the wrong macros for the south edge, and the
       south group was spread over LB4's and CS2's write faces.
     - The south group stays inside the centre column.
     - ``make check-floorplan`` (pin order); floorplan stage
   * - A-18
     - low
     - In the row candidate the east pins face CS1.
     - None needed: the band candidate was kept.
     - outline-trials
   * - A-19
     - low
     - One flop a group does not cover a change of release 1.2's size.
     - The plan states the size of change that the spares cover.
     - none

Release 2.1 review
------------------

The release 2.1 section of the specification was reviewed twice by reviewers
who had no part in it. The first review worked the planned change through
ordinary operation, resets and crossings, and the spare-cell, clock and
timing budgets before the patch was written, which gave B-1 to B-5, whose
fixes went into the plan. The plan's release 2.1 section and the interface's
were then reviewed from the requirements and the specification alone, which
gave B-6 to B-11.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - id
     - severity
     - failing case
     - fix
     - test or run
   * - B-1
     - high
     - FLOOR_HIT as a sticky bit cleared by CLEAR_ERROR: the host reads
       STATUS, writes CLEAR_ERROR, and a word zeroed in the 0.2 us before
       the clear reaches the core is cleared with the old hit and never
       reported. The shared clear also wipes an unread ORDER_ERROR.
     - Read to clear: the core's bit hands each hit to the bus at the status
       load (a new hit wins), the bus bit is a hold register, and the
       register side's bit ORs in each taken bus bit and clears on the
       acknowledge of the STATUS read that returns it (a taken bit wins).
       CLEAR_ERROR is untouched.
     - ECO bench ``floor_zero`` (a floor zeroing about one word in ten, about
       530 STATUS reads at random reg_clk gaps) and the check of every run
       that each hit is reported by exactly one read
   * - B-2
     - medium
     - The nearest ungated leaf, whatever its load: a 100 um spur and a flop
       add about 20 fF, 70% of a clkbuf_4 leaf's load, and no leaf can be
       resized in metal.
     - The leaf is chosen first, by its routed load plus the spur against the
       clock plan's limit for its size, and the group nearest it is used.
     - ECO stage's leaf report (44.7, 63.2, 47.7 fF against 50, 83, 50 fF);
       check-clock-slew, sign-off's clocks and the local-skew ceiling on the
       ECO's layout
   * - B-3
     - medium
     - A bus bit with a synchronous clear: a core reset 30 ns after a status
       load clears it while the register side is about to take the bus, so
       the copy reads ORDER_ERROR 1 and FLOOR_HIT 0.
     - The bus bit is a hold register with no reset, as the other bus bits.
     - ECO bench ``floor_resets`` (a core reset at 30 consecutive clk offsets
       after ORDER_ERROR is set with every word zeroed); four-state run of
       the ECO's routed netlist
   * - B-4
     - low
     - The plan's bound of 0.3 us from a hit to its report was too short,
       and "with a floor of 0 the bit reads 0" fails for a hit under an
       earlier floor and after a register reset alone.
     - The interface gives the exact bounds; the floor-0 statement is gone.
     - ECO bench ``floor_values`` (a zeroed word moved by one clk over 30
       cycles, reported by exactly one read) and ``floor_zero`` (floor 100,
       then 0, read until the bit stays 0)
   * - B-5
     - low
     - The new clk to reg_clk pair starts at a spare flop, which the status
       bus's crossing pattern does not match.
     - The new flops' output nets take the patched RTL's register names, and
       the crossing constraints are read again after the clocks are joined.
     - Sign-off's crossings on the ECO's layout: 59 status-bus crossings under
       the qualified entry, none unlisted
   * - B-6
     - high
     - A core reset of one clk cycle while the register side has sampled a
       request: the core leaves reset, sees the acknowledge low and loads a
       new bus 48 ns later, and the pending take at 85 ns copies that bus, so
       the earlier bus's hits are lost; with a load 1 ns before the take
       that copy can mix two loads, and the takes can stay that close to
       their loads. Release 2.0's status copy has the same fault.
     - No cell of metal can hold the first load after a core reset, so the
       interface requires rst_n low for at least 160 ns and states what a
       shorter reset does. The bench then showed that a reset of one to three
       clk cycles at one point of the handshake leaves it out of its pattern
       until a long reset, every later bus taken less than two reg_clk cycles
       after its load. A status sender that holds its first load after a core
       reset until the handshake is idle is left to the next RTL release.
     - ECO bench ``floor_resets`` (core resets of 1 to 13 clk cycles and of
       160 ns across a handshake period): fails on the short resets, a
       listed miss in ``signoff/pending``
   * - B-7
     - medium
     - A register reset entering on the edge of a take: the reset clears the
       acknowledge at once, the core may not see it and keeps its request,
       and the same bus is taken again after the reset. The interface said
       that bus was dropped and that no bus is taken twice.
     - The interface says the bus is dropped or reported once, and that no
       hit is reported twice.
     - ECO bench: reg_rst_n alone swept over the phases of a handshake
   * - B-8
     - low
     - The latest bound (9 reg_clk + 6 clk cycles, handshake 208.5 to 312.7
       ns) did not follow from the handshake at the nominal clocks, where
       three clk cycles fit inside one reg_clk cycle.
     - The interface gives the fixed pattern (takes every 240 ns, loads
       224.2 to 276.4 ns apart) and the exact bounds: no report within
       132.1 ns, a report by every read after 360 ns.
     - ECO bench's check of every run with the 360 ns bound
   * - B-9
     - low
     - Repeaters at the groups nearest equal split points can leave routed
       stages of 380 to 620 um on the 190 um grid.
     - Each step goes to a free repeater within 300 um that brings the net
       nearer its end.
     - ECO stage's repeater report (189 to 239 um between groups); sign-off's
       slew check at ss
   * - B-10
     - low
     - The local skew is measured again but has no bar, so it could grow
       with every listed check passing.
     - ``make eco-clock-checks`` fails above release 2.0's 0.403 ns.
     - ``make eco-clock-checks`` on the ECO's sign-off parasitics
   * - B-11
     - low
     - The rule for the NAND input did not leave out nets with met4 wire,
       which would then be cut and routed again.
     - Only inputs whose nets have no wire on met4 are taken.
     - ECO stage's report; sign-off's frozen layers; ``make eco-mask-diff``

Release 2.2 review
------------------

The release 2.2 change was first reviewed from the requirements, the plan
and the built release 2.1 by a reviewer who had no part in it, who worked
resets of either side at every length and phase, both resets together, clock
ratios, scan shift and the spare-cell, slew and timing budgets. It found the
16-cycle wait sound at the nominal clocks and gave D-1 to D-3. The plan's and
the interface's release 2.2 sections were then reviewed from the
requirements and the plan alone, which gave R-1 to R-3 and the clarifications
listed below the table.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - id
     - severity
     - failing case
     - fix
     - test or run
   * - D-1
     - medium
     - The hold as a spare gate between the status-load driver and its net:
       that net is one of release 2.1's routed nets, so release 2.2 would
       cut it, and the gate would drive about 60 enables (0.15 to 0.2 pF)
       where nor2_1 and a22o_1 allow 0.05 and 0.10 pF at ss.
     - The wait holds the synchronized acknowledge at its reset value 1:
       one mux2 between the synchronizer's second flop and its net (two
       loads), which holds the request and the status load together. The
       status-load net keeps its driver.
     - ECO stage's check that no release 2.1 net but two tie nets changes;
       changed-net report (0.204 ns on the held net at ss); sign-off's
       electrical check; floor_resets and the reset sweeps on the patched
       RTL
   * - D-2
     - medium
     - A 16-cycle wait needs at least four flops, one per group, and release
       2.1 used the flops, buffers and most inverter pairs beside the
       register file; bits spread over groups 200 um apart on x1 outputs
       repeat eco-2's 0.90 ns slew.
     - A ripple over free groups, one bit in each with its exclusive-OR and
       carry, the carry driven by an inv_2 to the next group, and the patch
       in the same encoding.
     - Changed-net report of run eco-3 (every new net 0.409 ns or less at
       ss, longest 303 um); sign-off's electrical and equiv checks
   * - D-3
     - medium
     - The RTL's synchronizers take a new level on the first edge, so a
       count of 12, or a wait term taken a few counts early, passes every
       planned run; a mutant that shortens the count survives.
     - A late-sampling model of the synchronizer's first stage, and sweeps
       at 40 ns and at the slowest stated reg_clk.
     - ``make eco-late-sync``; count mutants run by hand
   * - R-1
     - medium
     - The first step of the carry from bit 3 to the wait bit is 303 um,
       over release 2.1's 300 um step, so at 0.215 fF/um an inv_2 drives at
       least 67 fF up a congested channel, and its slew could pass 0.75 ns
       at ss.
     - None to the layout: the routed step is 303.3 um with 0.409 ns at ss.
       The plan gives the routed steps (303, 200 and 269 um) and says why
       the stage lengthens a step across a gap.
     - Changed-net report of run eco-3; sign-off's electrical check
       (signoff-9)
   * - R-2
     - medium
     - A count one short (wait_count == 14), or the wait released early,
       passes sign-off's bench, whose synchronizers never sample late, and
       the random late-sampling runs hit its failing window only by chance.
     - The bench checks through COUNTS that the first load after every
       core reset of the sweep comes exactly on the 17th clk edge, so a
       shorter count fails with ideal synchronizers; the late-sampling
       model also runs with every change taken late.
     - short_resets at 60 ns and resets (sign-off bench); count mutants
       wait_count == 14, == 11 and the early term !wait_count[3], each
       killed by both the sign-off bench and ``make eco-late-sync``
   * - R-3
     - low
     - The plan's choice of leaf and reset tap did not say ungated and free
       of met4, so a counter flop on a gated leaf would stop counting while
       the engine is idle, and a tap on a met4 net would change the held
       masks.
     - The plan states both rules, which the stage already kept: gated
       leaves and nets with wire on met4 are left out before the chain is
       chosen.
     - ECO stage report (run eco-3); ``make eco-mask-diff`` against release
       2.0 and release 2.1

The second review also asked the plan to say that the request flop clears
asynchronously, what the 1.8 ns margin of the 60 ns figure means, why the
configuration handshake is safe after a register reset, what scan mode does
to the counter's load, which cells of the two shared groups each release
uses, and the slack through the hold. The plan now does.

The bench of release 2.2 found one more fault. Under the late-sampling
model a core reset of one to three clk cycles that cuts the core's
configuration acknowledge can leave the register side a stale low
acknowledge, so that it loads a new configuration bus while the core holds
its acknowledge for the old one. No take copies a changing bus, but the new
bus can go untaken. It stands open in ``signoff/pending`` with the two
failing runs of ``make eco-late-sync``. The mend is a hold of the core's
synchronized configuration request during the same wait.
