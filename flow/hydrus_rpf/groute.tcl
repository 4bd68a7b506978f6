source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/../lib/session.tcl
source [file dirname [info script]]/../lib/report.tcl
source [file dirname [info script]]/../lib/ports.tcl
set start [clock seconds]

# the tree is built, so the SDC's port budgets follow it
set ::clock_tree_built 1
open_stage guides
set_routing_layers -signal [join $routing_layers -] -clock [join $clock_routing_layers -]
set_wire_rc -clock -layer M5

# repair on the parasitics of the guides that the guides stage saved, at both corners. The changes are routed here
# for the repair's own estimate only: in a new session the incremental route, started from the guides in the database,
# gave 8,874 nets new guides in run 59's first global route, with about 96,000 um less guide on M4 to M7 than the full
# route had given them, and that detailed route left 65,223 markers after the first pass against run 50's 34,701. The
# repaired database is routed again by the guides stage, from the start (backend.mk)
set_route_reserve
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
report_clock_slack $report_dir/repair_slack.txt
save_stage repaired
stage_time repair $start
