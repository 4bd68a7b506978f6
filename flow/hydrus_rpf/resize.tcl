source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/../lib/session.tcl
source [file dirname [info script]]/../lib/report.tcl
source [file dirname [info script]]/../lib/ports.tcl
set start [clock seconds]

open_stage place
set_routing_layers -signal [join $routing_layers -] -clock [join $clock_routing_layers -]
split_ties {TIEHIx1_ASAP7_75t_L H TIELOx1_ASAP7_75t_L L}
estimate_parasitics -placement

# scan_en is held by case analysis in both modes, so repair_design leaves its 7,000 loads on one driver; the case
# analysis is lifted for one repair with a fanout limit, then the SDC is read again
unset_case_analysis [get_ports scan_en]
set_max_fanout 32 [current_design]
repair_design -slew_margin $slew_margin -cap_margin $slew_margin
read_constraints $::env(SDC)
set_dont_use $dont_use_cells
stage_time resize_design $start

# setup repair with ideal clocks, before the tree; the margin covers the tree's skew
set start [clock seconds]
estimate_parasitics -placement
repair_timing -setup -setup_margin 20 -max_passes 40 -skip_last_gasp
detailed_placement
check_placement -verbose
global_connect
check_supplies
save_stage resize
stage_time resize_timing $start

estimate_parasitics -placement
report_clock_slack $report_dir/resize_slack.txt
report_worst_paths $report_dir/resize_paths.txt 20
report_unit_slack $report_dir/resize_units.txt
report_utilization $report_dir/resize_utilization.txt
