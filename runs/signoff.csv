name,figure,value
asansol_epi,bench_cycles_per_kpixel,4000
asansol_epi,bench_row_latency_cycles,33
asansol_epi,cell_area_um2,563910
asansol_epi,core_area_um2,5.29039e+06
asansol_epi,die_area_um2,5.39172e+06
asansol_epi,excepted_endpoints,9768
asansol_epi,exceptions,15
asansol_epi,hold_slack_ns,0.061201
asansol_epi,max_delays_ns,13.92
asansol_epi,period_ns,12.12
asansol_epi,power_mw,187.44
asansol_epi,setup_slack_ns,0.685365
asansol_epi,synth_cells,31574
asansol_epi,timed_endpoints,50184
asansol_epi,wire_length_um,2.19151e+06
asansol_epi_eco1,bench_cycles_per_kpixel,4000
asansol_epi_eco1,bench_row_latency_cycles,33
asansol_epi_eco1,cell_area_um2,566263
asansol_epi_eco1,core_area_um2,6.53166e+06
asansol_epi_eco1,die_area_um2,6.64333e+06
asansol_epi_eco1,excepted_endpoints,9840
asansol_epi_eco1,exceptions,10
asansol_epi_eco1,hold_slack_ns,0.048759
asansol_epi_eco1,max_delays_ns,12.12
asansol_epi_eco1,period_ns,12.12
asansol_epi_eco1,power_mw,188.838
asansol_epi_eco1,setup_slack_ns,0.437771
asansol_epi_eco1,synth_cells,31720
asansol_epi_eco1,timed_endpoints,50416
asansol_epi_eco1,wire_length_um,2.30931e+06
asansol_epi_eco2,bench_cycles_per_kpixel,4000
asansol_epi_eco2,bench_row_latency_cycles,33
asansol_epi_eco2,cell_area_um2,564032
asansol_epi_eco2,core_area_um2,5.29039e+06
asansol_epi_eco2,die_area_um2,5.39172e+06
asansol_epi_eco2,excepted_endpoints,9860
asansol_epi_eco2,exceptions,10
asansol_epi_eco2,hold_slack_ns,0.054357
asansol_epi_eco2,max_delays_ns,12.12
asansol_epi_eco2,period_ns,12.12
asansol_epi_eco2,power_mw,187.272
asansol_epi_eco2,setup_slack_ns,0.413604
asansol_epi_eco2,synth_cells,31802
asansol_epi_eco2,timed_endpoints,50388
asansol_epi_eco2,wire_length_um,2.21464e+06
