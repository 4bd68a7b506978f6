name,figure,value
hydrus_rpf,bench_egress_pixels_per_clock,2
hydrus_rpf,bench_issue_cycles_per_burst,4
hydrus_rpf,cell_area_um2,7493.29
hydrus_rpf,core_area_um2,33604
hydrus_rpf,die_area_um2,34422.8
hydrus_rpf,die_aspect_ratio,1.59559
hydrus_rpf,excepted_endpoints,39
hydrus_rpf,exceptions,19
hydrus_rpf,hold_slack_ns,0.010066
hydrus_rpf,max_delays_ns,8.4414
hydrus_rpf,period_ns,1.1111
hydrus_rpf,power_mw,103.74
hydrus_rpf,setup_slack_ns,0.012511
hydrus_rpf,synth_cells,44788
hydrus_rpf,timed_endpoints,31318
hydrus_rpf,wire_length_um,692676
hydrus_rpf_eco,bench_egress_pixels_per_clock,2
hydrus_rpf_eco,bench_issue_cycles_per_burst,4
hydrus_rpf_eco,cell_area_um2,7556.46
hydrus_rpf_eco,core_area_um2,33604
hydrus_rpf_eco,die_area_um2,34422.8
hydrus_rpf_eco,die_aspect_ratio,1.59559
hydrus_rpf_eco,excepted_endpoints,39
hydrus_rpf_eco,exceptions,19
hydrus_rpf_eco,hold_slack_ns,0.009163
hydrus_rpf_eco,max_delays_ns,8.4414
hydrus_rpf_eco,period_ns,1.1111
hydrus_rpf_eco,power_mw,103.826
hydrus_rpf_eco,setup_slack_ns,0.05275
hydrus_rpf_eco,synth_cells,45291
hydrus_rpf_eco,timed_endpoints,31582
hydrus_rpf_eco,wire_length_um,705444
