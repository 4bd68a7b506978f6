name,figure,value
hydrus_rpf,bench_egress_pixels_per_clock,2
hydrus_rpf,bench_issue_cycles_per_burst,4
hydrus_rpf,cell_area_um2,7244.77
hydrus_rpf,core_area_um2,33854.8
hydrus_rpf,die_area_um2,34675.9
hydrus_rpf,excepted_endpoints,39
hydrus_rpf,exceptions,19
hydrus_rpf,hold_slack_ns,-0.202923
hydrus_rpf,max_delays_ns,8.4414
hydrus_rpf,period_ns,1.1111
hydrus_rpf,power_mw,104.184
hydrus_rpf,setup_slack_ns,-0.23347
hydrus_rpf,synth_cells,45731
hydrus_rpf,timed_endpoints,31126
hydrus_rpf,wire_length_um,767304
