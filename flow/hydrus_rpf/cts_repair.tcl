source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/../lib/session.tcl
source [file dirname [info script]]/../lib/report.tcl
set start [clock seconds]

# port budgets from the built tree, then repair at both corners
set ::clock_tree_built 1
open_stage tree
set_routing_layers -signal [join $routing_layers -] -clock [join $clock_routing_layers -]
set_wire_rc -clock -layer M5
estimate_parasitics -placement
report_clock_slack $report_dir/tree_slack.txt
repair_design

# setup is far from met after placement, so this pass is bounded and takes the worst paths only
repair_timing -setup -setup_margin 10 -repair_tns 0 -max_passes 20 -skip_last_gasp

# hold repair stops with RSZ-0060 at its buffer budget and keeps what it inserted; the rest is reported below
if {[catch {repair_timing -hold -hold_margin 20 -allow_setup_violations -max_buffer_percent 10} message]} {
  puts "cts: hold repair stopped: $message"
}
detailed_placement
check_placement -verbose
global_connect
save_stage cts
stage_time cts_repair $start

estimate_parasitics -placement
report_clock_slack $report_dir/cts_slack.txt
report_worst_paths $report_dir/cts_paths.txt 20
report_utilization $report_dir/cts_utilization.txt
