name,figure,value
hydrus_rpf,bench_egress_pixels_per_clock,2
hydrus_rpf,bench_issue_cycles_per_burst,4
