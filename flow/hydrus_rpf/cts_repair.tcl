source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/../lib/session.tcl
source [file dirname [info script]]/../lib/report.tcl
set start [clock seconds]

# port budgets from the built tree, then repair at both corners
set ::clock_tree_built 1
open_stage scan_clock
set_routing_layers -signal [join $routing_layers -] -clock [join $clock_routing_layers -]
set_wire_rc -clock -layer M5
estimate_parasitics -placement
report_clock_slack $report_dir/tree_slack.txt
repair_design -slew_margin $slew_margin -cap_margin $slew_margin

repair_timing -setup -setup_margin 10 -max_passes 40 -skip_last_gasp

# hold repair keeps what it inserted if it stops at its buffer budget (RSZ-0060)
# with both corners in one session, clk_cfg takes the slow corner's latency up to its divider at the fast corner
# too, so hold into clk_cfg registers reads about 200 ps worse than with the fast corner alone; those endpoints are
# left out of this repair, which would otherwise string 30 buffers on core-to-cfg paths and break their setup
set_false_path -hold -to [get_clocks clk_cfg]
if {[catch {repair_timing -hold -hold_margin 10 -allow_setup_violations -max_buffer_percent 10} message]} {
  puts "cts: hold repair stopped: $message"
}
unset_path_exceptions -hold -to [get_clocks clk_cfg]
detailed_placement
check_placement -verbose
global_connect
save_stage cts
stage_time cts_repair $start

estimate_parasitics -placement
report_clock_slack $report_dir/cts_slack.txt
report_worst_paths $report_dir/cts_paths.txt 20
report_utilization $report_dir/cts_utilization.txt
