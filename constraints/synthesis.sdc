# Synthesis margin
# Synthesis times with the grade's late derates taken 5% higher (cells 1.113 x 1.05, nets 1.05 x
# 1.05), because it builds each path just fast enough for its estimate of the layout. On route-3 it
# met the clock with 0.04 ns to spare, and the ripple carries of the lanes' partial sums then missed
# by up to 0.12 ns after detailed routing. The layout and sign-off keep the grade's figures.
set_timing_derate -late -cell_delay 1.169
set_timing_derate -late -net_delay 1.103
