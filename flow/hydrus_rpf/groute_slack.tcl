source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/../lib/session.tcl
source [file dirname [info script]]/../lib/report.tcl

# slack at the end of the global route stage, on the parasitics of the guides that the guides stage saved
set ::clock_tree_built 1
open_stage groute
set_routing_layers -signal [join $routing_layers -] -clock [join $clock_routing_layers -]
set_wire_rc -clock -layer M5
set_route_reserve
estimate_parasitics -global_routing
report_clock_slack $report_dir/groute_slack.txt
