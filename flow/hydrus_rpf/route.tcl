source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/../lib/session.tcl
source [file dirname [info script]]/../lib/report.tcl

set ::clock_tree_built 1
open_stage groute
set_routing_layers -signal [join $routing_layers -] -clock [join $clock_routing_layers -]
set_wire_rc -clock -layer M5
estimate_parasitics -global_routing

# detailed routing only once timing is near (ROUTE_WNS_LIMIT, from the Makefile)
set start [clock seconds]
set worst_setup 1e9
dict for {clock values} [slack_by_clock max] { set worst_setup [expr {min($worst_setup, [lindex $values 0])}] }
set route_limit $::env(ROUTE_WNS_LIMIT)
require {[sta::time_sta_ui $worst_setup] >= -$route_limit} \
  [format "setup WNS %.1f ps is worse than -%s ps, detailed routing skipped" [sta::time_sta_ui $worst_setup] $route_limit]

# a run that has not converged in ROUTE_END_ITER passes is stopped and its markers reported
set end_iter $::env(ROUTE_END_ITER)
utl::teeStringBegin
detailed_route -output_drc $report_dir/route_drc.rpt -droute_end_iter $end_iter -verbose 1
set violations [lindex [regexp -all -inline {Number of violations = (\d+)} [utl::teeStringEnd]] end]
set handle [open $report_dir/route_violations.txt w]
puts $handle "violations $violations"
close $handle

# the routed database before fill, so that a later failure does not lose the routing
write_db $build_dir/droute.odb

# plain fill, so that no new metal meets the routed wires; the filler takes each gap's threshold flavour
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose
save_stage route
stage_time detailed_route $start

estimate_parasitics -placement
report_clock_slack $report_dir/route_slack.txt
report_utilization $report_dir/route_utilization.txt
