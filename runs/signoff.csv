name,figure,value
asansol_epi,bench_cycles_per_kpixel,4000
asansol_epi,bench_row_latency_cycles,33
asansol_epi,cell_area_um2,560575
asansol_epi,core_area_um2,6.53166e+06
asansol_epi,die_area_um2,6.64333e+06
asansol_epi,excepted_endpoints,9694
asansol_epi,exceptions,10
asansol_epi,hold_slack_ns,0.048761
asansol_epi,max_delays_ns,12.12
asansol_epi,period_ns,12.12
asansol_epi,power_mw,188.384
asansol_epi,setup_slack_ns,0.62962
asansol_epi,synth_cells,31923
asansol_epi,timed_endpoints,50106
asansol_epi,wire_length_um,2.22718e+06
