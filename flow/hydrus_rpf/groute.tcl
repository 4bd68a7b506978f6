source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/../lib/session.tcl
source [file dirname [info script]]/../lib/report.tcl
source [file dirname [info script]]/../lib/ports.tcl
set start [clock seconds]

# the tree is built, so the SDC's port budgets follow it
set ::clock_tree_built 1
open_stage cts
set_routing_layers -signal [join $routing_layers -] -clock [join $clock_routing_layers -]
set_wire_rc -clock -layer M5

# total overflow from the router's final congestion table, which it prints only when verbose
proc route_overflow {text} {
  set overflow -1
  foreach line [split $text \n] {
    if {[regexp {^Total\s.*\s(\d+)\s*$} $line -> value]} { set overflow $value }
  }
  return $overflow
}

# part of each layer's tracks is kept from global routing for the detailed router; with none, run 13 routed
# globally at 29% of M2 and 30% of M3, but detailed routing of run 14 left 58,766 violations after its first pass,
# mostly shorts and end-of-line keep-outs on M2 to M4. The kit flow's 0.25 overflowed the horizontal layers below
# and beside the banks and did not converge in 14 extra rounds (run 16); 0.15 converged in 12 (about 13 minutes).
# At 0.15 on every layer run 45 left an overflow of 64 along the column at x 94 um below the banks, in the
# scoreboard's array, and so did run 47 (101, with the flops swapped before global placement); at 0.10 on every
# layer run 46 routed globally with none, but its detailed routing kept 6,481 markers after five passes in the same
# array, 2,720 of them on M2, 1,436 on M3 and 1,567 on M4. So M2 and M3, where the cells' pins are reached, keep
# more for the detailed router, and the layers above, which take the long east-west wires, keep run 46's 10%
# (route_reserve in setup.tcl, which the closure rounds' global routes take too). At 15% of M2 and M3 the router
# still stalled at about 370 markers in the array (run 48b); with the taller strip of the 2.16 um read channel,
# 20% routed globally without overflow and the router's first passes left about 40% fewer markers (run 50)
set_route_reserve
utl::teeStringBegin
global_route -congestion_iterations 20 -allow_congestion -verbose -congestion_report_file $report_dir/route_congestion.rpt
set overflow [route_overflow [utl::teeStringEnd]]
puts "route: global overflow $overflow"
set handle [open $report_dir/route_overflow.txt w]
puts $handle "overflow $overflow"
close $handle
require {$overflow == 0} "global routing left an overflow of $overflow"

# repair on global-route parasitics at both corners, then route the changes again
estimate_parasitics -global_routing
report_clock_slack $report_dir/groute_slack_before.txt
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $slew_margin
repair_timing -setup -setup_margin 10 -max_passes 40 -skip_last_gasp
# with both corners in one session, clk_cfg takes the slow corner's latency up to its divider at the fast corner
# too, so hold into clk_cfg registers reads about 200 ps worse than with the fast corner alone; those endpoints are
# left out of this repair, which would otherwise string 30 buffers on core-to-cfg paths and break their setup
set_false_path -hold -to [get_clocks clk_cfg]
# hold repair may not cost setup here: allowed to, it strung seven buffers after u_regs.act_rotation[0], which
# also starts the readout's read_access paths, and this repair took setup from -187.3 to -308.3 ps (run 28),
# whose worst path carried those buffers; hold misses that it leaves are taken by the ECO's hold repairs
if {[catch {repair_timing -hold -hold_margin 10 -max_buffer_percent 5} message]} {
  puts "route: hold repair stopped: $message"
}
unset_path_exceptions -hold -to [get_clocks clk_cfg]
# repair takes out some of the port buffers that placement put in (run 19: 47 ports met logic directly)
buffer_bare_ports BUFx2_ASAP7_75t_R
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_clock_slack $report_dir/groute_slack.txt
save_stage groute
stage_time global_route $start
