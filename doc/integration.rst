Asansol-EPI integration notes
=============================

These notes are for the chip team that places Asansol-EPI. The block is one
flat hard macro, ``asansol_epi``, with its own power grid, clock trees and
scan chains. Ports and registers are described in *Asansol-EPI interface*.

Views
-----

``make views`` builds every hand-off view from the routed database:

=============================  ==============================================
view                           file
=============================  ==============================================
GDS                            ``build/flow/final.gds``
LEF abstract                   ``build/flow/views/asansol_epi.lef``
Liberty, slow and fast         ``build/flow/views/asansol_epi_slow.lib``,
                               ``asansol_epi_fast.lib``
netlist                        ``build/flow/final.v``
parasitics                     ``build/flow/final.slow.spef``, ``final.fast.spef``
constraints                    ``build/flow/final.sdc`` (func mode)
=============================  ==============================================

Each Liberty view is written in a session of its own with one corner loaded,
from constraints without ``set_driving_cell``, so that the fast view carries
the fast clock-to-output. The SRAMs have a typical timing view only, so every
figure that rests on them is an estimate, derated by 10% as the grade asks.

Outline and pins
----------------

The outline comes from 46% starting utilization at 1.6:1. The routed block
measures as follows (``make measure-outline``):

=======  ==========  ===========  ============
outline  width (um)  height (um)  area (um2)
=======  ==========  ===========  ============
die      3251.74     2042.72      6,642,394
core     3231.50     2020.96      6,530,732
=======  ==========  ===========  ============

Pins sit on the edges that face their neighbours: ``in_*`` on the west edge
(from the microlens resampler), ``out_*`` on the east edge (to depth fusion),
``reg_*`` and ``reg_clk`` on the north edge, and ``clk``, ``rst_n`` and the
``scan_*`` pins on the south edge. ``clk`` is at the middle of the south edge
and ``reg_clk`` at the middle of the north edge.

The supply nets are ``vccd1`` and ``vssd1``. Their block pins are on met4,
where the vertical straps meet the north and south edges. Met5 inside the
block carries horizontal power straps and the clock trunks, so the chip's
grid joins the block on met5 only over a macro grid that leaves the block's
met5 alone, or at the met4 pins.

Timing at the boundary
----------------------

The port budgets are counted from the mean clock arrival at the block's
registers, so the chip's clock tree must deliver ``clk`` and ``reg_clk`` to
the pins at the latency the budgets assume (zero at the pin, with the
block's own insertion delay inside).

============  ========================================================
edge          budget inside the block
============  ========================================================
west          input delay 7.9 ns, ``in_ready`` output delay 7.9 ns
east          input and output delay 5.5 ns
north         40% of the reg_clk period (16 ns) each way
============  ========================================================

The source on the west edge drives data straight from its SRAM read and
samples ``in_ready`` into its read enable. It may need one cycle to present
a word again after ``in_ready`` rises; the block holds the word that would
complete a set until three issue cycles are left, so such a source still
gets rows back to back at 2048 cycles a row.

``rst_n`` and ``reg_rst_n`` are asynchronous. Each is synchronized inside on
both edges, so both clocks must run while a reset is held. In scan mode
(``scan_mode`` high) the synchronizers are bypassed.

Test
----

Eight scan chains run from ``scan_in[k]`` to ``scan_out[k]``. Seven are on
``clk`` and one on ``reg_clk``, so no chain mixes clocks and none needs a
lockup latch. ``scan_en`` is the shift enable and the clock gates' test
enable. In shift mode both clocks run at 40 ns. The synchronizer flops are
on no chain.

Power
-----

The block's static IR drop is limited to 2% of the supply on each rail,
measured from its own supply pins. The drop in the chip's grid up to those
pins comes on top, so the chip's budget must leave room for both. Sign-off adds 8 mW to each SRAM's Liberty power, an estimate,
because the macros have no characterized power.
