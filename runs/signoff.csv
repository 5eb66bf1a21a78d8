name,figure,value
pimc_lane,bench_cycles_per_beat,48
pimc_lane,cell_area_um2,7078.25
pimc_lane,core_area_um2,23565.7
pimc_lane,die_area_um2,24306.8
pimc_lane,excepted_endpoints,0
pimc_lane,exceptions,4
pimc_lane,hold_slack_ns,0.009864
pimc_lane,period_ns,1
pimc_lane,power_mw,39.6102
pimc_lane,setup_slack_ns,0.033873
pimc_lane,synth_cells,42904
pimc_lane,timed_endpoints,26840
pimc_lane,wire_length_um,356091
