name,figure,value
pimc_lane,bench_cycles_per_beat,48
pimc_lane,cell_area_um2,7106.7
pimc_lane,core_area_um2,23565.7
pimc_lane,die_area_um2,24306.8
pimc_lane,excepted_endpoints,0
pimc_lane,exceptions,4
pimc_lane,hold_slack_ns,0.007809
pimc_lane,period_ns,1
pimc_lane,power_mw,39.6647
pimc_lane,setup_slack_ns,0.027913
pimc_lane,synth_cells,43252
pimc_lane,timed_endpoints,27120
pimc_lane,wire_length_um,351742
pimc_ref,bench_cycles_per_beat,48
pimc_ref,cell_area_um2,1978.26
pimc_ref,core_area_um2,17199.2
pimc_ref,die_area_um2,17831.6
pimc_ref,excepted_endpoints,0
pimc_ref,exceptions,4
pimc_ref,hold_slack_ns,0.00617
pimc_ref,period_ns,1
pimc_ref,power_mw,26.1499
pimc_ref,setup_slack_ns,0.048168
pimc_ref,synth_cells,10132
pimc_ref,timed_endpoints,11548
pimc_ref,wire_length_um,144529
pimc_top,bench_cycles_per_beat,48
pimc_top,cell_area_um2,4330.46
pimc_top,core_area_um2,154979
pimc_top,die_area_um2,156800
pimc_top,excepted_endpoints,6567
pimc_top,exceptions,34
pimc_top,hold_slack_ns,0.012746
pimc_top,max_delays_ns,11
pimc_top,period_ns,10
pimc_top,power_mw,199.01
pimc_top,setup_slack_ns,0.021487
pimc_top,synth_cells,20023
pimc_top,timed_endpoints,30469
pimc_top,wire_length_um,350014
