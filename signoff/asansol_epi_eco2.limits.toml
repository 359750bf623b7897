# Asansol-EPI: limits from the specification, for release 2.1, the metal-only change on release 2.0

kind = "block"
kit = "sky130hd"

# ceiling: twice the planned 36,000 cells
cells = 72000

# ss 1.60 V 100 C is the slow corner of the grade
[[corner]]
name = "ss_100C_1v60"
role = "slow"
rc = "max"

[[corner]]
name = "tt_025C_1v80"
role = "typical"
rc = "nom"

[[corner]]
name = "ff_n40C_1v95"
role = "fast"
rc = "min"

[limits]
ir_drop_pct = 2

[timing]
max_slew_ns = 0.75
max_delay_ns = 12.12

# functional mode: 82.5 MHz core, 25 MHz register port
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 12.12
uncertainty_ns = [0.05, 0.364]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# scan shift: every clock at 25 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# west: view input, 65% of the period
[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 7.9]
output_ns = [0.0, 7.9]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10
against = "mean"

# east: depth output, 45% of the period
[[timing.port]]
name = "out_*"
modes = ["func"]
input_ns = [0.0, 5.5]
output_ns = [0.0, 5.5]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10
against = "mean"

# north: register port, 40% of its period
[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10
against = "mean"

# scan shift: every port at 40% of the shift period
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10
against = "mean"

[routing]
# met5 carries the clock trunks, so no signal layer limit below it can be set here
top_layer = "met5"
top_supply_layer = "met5"

[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 8.0

[[goal]]
figure = "bench_cycles_per_kpixel"
max = 4000

[[goal]]
figure = "bench_row_latency_cycles"
max = 36

# release 2.0 outline: a die of at most 5.4 mm2, about 19% below release 1's 3252.20 x 2042.72 um
# (6,643,334 um2), as a rectangle of 1.6:1 to 1.9:1 with the pins on their release 1 edges
[[goal]]
figure = "die_area_um2"
max = 5400000
